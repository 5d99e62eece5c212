# Arda-MLSE build: RTL checks, the flow of each level, sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp
# The flow scripts' platforms, where the machine's environment does not name them.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD := build
THREADS ?= 4

-include tools/tools.mk
-include flow/port.mk
-include flow/top.mk
-include flow/handoff.mk
-include tests/checks.mk
-include eco/hashes.mk
-include eco/source.mk
-include flow/eco.mk
-include eco/vectors.mk
-include eco/checks.mk
-include eco/proof.mk

# FUNCTION
.PHONY: help model-test signoff-function-port signoff-function-top
help:
	@echo "make ci        what CI runs: function checks, partition flow to global placement, checks, early sign-off"
	@echo "make signoff   release 1.1's levels rebuilt and checked against their hashes, the partition of release 1.4 laid out, the top's ECO applied, and both levels signed off"
	@echo "make release   the same from a clean checkout, under the release bars"

model-test:
	python3 model/arda_model.py --self-test $(foreach case,$(wildcard tests/cases/*.hex),--case $(case))

# Mutants and coverage are judged at the top, whose bench reaches every module of both levels.
signoff-function-top:
	signoff run signoff/arda_mlse.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top

signoff-function-port:
	signoff run signoff/arda_port.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_port

# CI
# The ECO configurations' function checks run on the patched copy, and CI starts no stage of the ECO's layout.
.PHONY: ci
ci: model-test signoff-function-top signoff-function-port port-place port-check port-equivalence port-early top-early \
	eco-function-top eco-function-port eco-vector-diff

# SIGN-OFF
# Each level is rebuilt to GDS, the partition first because the top reads its views. A whole sign-off run
# takes tens of gigabytes, so the levels are judged one after the other, and the project's own checks follow.
.PHONY: signoff signoff-port signoff-top release
SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=
signoff-port: port-final port-views
	signoff run signoff/arda_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-gds
	signoff run signoff/arda_mlse.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Each level's power on the idle run, with every port disabled, for the idle-to-full-load ratio (check-power-ratio).
.PHONY: signoff-power-idle
IDLE_POWER := -D power_run=test=idle,seed=2 -D power_from=idle_start_ns -D power_to=idle_end_ns
signoff-power-idle:
	signoff run signoff/arda_port.toml --only power $(IDLE_POWER) -j $(THREADS) --out $(BUILD)/signoff/port_power_idle
	signoff run signoff/arda_mlse.toml --only power $(IDLE_POWER) -j $(THREADS) --out $(BUILD)/signoff/top_power_idle

# The same with the receive and transmit resets of every port held active.
.PHONY: signoff-power-held
HELD_POWER := -D power_run=test=idle,hold_resets,seed=3 -D power_from=idle_start_ns -D power_to=idle_end_ns
signoff-power-held:
	signoff run signoff/arda_port.toml --only power $(HELD_POWER) -j $(THREADS) --out $(BUILD)/signoff/port_power_held
	signoff run signoff/arda_mlse.toml --only power $(HELD_POWER) -j $(THREADS) --out $(BUILD)/signoff/top_power_held

# Release 1.4 keeps release 1.1's routed top, which was signed off in its own release, and lays out a new partition.
# Release 1.1's levels are rebuilt where a key changed and held to their committed hashes. Then the patched copy's
# partition runs through its own flow and must keep release 1.1's abstract, the top's ECO of release 1.2 takes its
# views, each level of release 1.4 is signed off whole, and then the four power runs and the project's own checks on
# the layouts run side by side, each in a folder of its own; the idle ratios and the hand-off come last.
# Release 1.1's clock report is written first, since the new one is compared with it and the rebuild does not make
# it. signoff-port and signoff-top stay for rebuilding release 1.1 from its own commit.
signoff:
	$(MAKE) port-final port-views
	$(MAKE) top-gds
	$(MAKE) release-1-1-check
	$(MAKE) eco-vector-diff
	$(MAKE) eco-port
	$(MAKE) eco-port-abstract eco-port-check
	$(MAKE) eco-top
	$(MAKE) eco-port-equivalence eco-proof-top
	$(MAKE) signoff-port-eco
	$(MAKE) signoff-top-eco
	$(MAKE) -j 5 --output-sync=target eco-power-idle eco-power-held eco-checks-layout
	$(MAKE) eco-power-ratio eco-power-ratio-held
	$(MAKE) eco-handoff eco-check-handoff

# A release is the same rebuild from a clean checkout, each level's whole run under the release bars. These
# fail on any open item and hold the figures to runs/signoff.csv, so the rebuild must reproduce the recorded layouts.
# The sign-off takes no --record with --release, so the figures are recorded by a whole run of their own before.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
