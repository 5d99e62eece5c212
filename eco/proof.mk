.PHONY: eco-proof-top eco-proof-test
eco-proof-top: $(ECO_BUILD)/proof/top.pass

# EQUIVALENCE WITH RELEASE 1.1
# The top's final netlist against release 1.1's in functional mode, with scan_en and test_mode at 0 and the scan
# outputs taken off both sides as the flow's proof does. A copy of the top's netlist takes the revision's bit 0 as 0,
# so that CONFIG[23:16] reads 0 as in release 1.1. The partitions are compared at their pins, and their scan inputs
# are held at 0 in both copies, as the top's sign-off holds them in its functional comparison. Spare cells stay in
# the proof. The partition of release 1.4 changes the rewriter and the marker check, so it is proved against the
# patched RTL by the flow's own proof (make eco-port-equivalence). Release 1.2's proof of its ECO'd partition against
# release 1.1's runs at commit e94c823.
# Release 1.1's database and the top's netlist are read by their hashes and are no prerequisites, so that a proof
# never starts a layout stage.
ECO_PROOF := $(ECO_BUILD)/proof
ECO_PROOF_REAL = $(realpath $(ECO_BUILD))/proof
ECO_PROOF_TIES := --tie-high TIEHIx1_ASAP7_75t_R/H --tie-low TIELOx1_ASAP7_75t_R/L
ECO_PROOF_REVISION := u_reg_hub.g_revision[0].u_tie.g_high.u_cell
ECO_PROOF_PORT_PINS := u_port*/scan_in
# The checker refuses a path through the build link, so the partition's library goes by its real path.
ECO_PROOF_TOP_LIBS = $(call top_libs,RVT LVT SLVT) $(TOP_SRAM_LIB) $(realpath $(TOP_PORT_LIB))
ECO_PROOF_SCRIPTS := flow/port/remove_ports.py flow/eco/hold_netlist.py
ECO_PROOF_TOP_INPUTS = $(TOP_BUILD)/final.v $(ECO_BUILD)/top/final.v $(TOP_PORT_LIB) $(TOP_PORT_LEF) \
	tools/eco_top_equivalence.yaml $(ECO_PROOF_SCRIPTS)

# Other stages may write the ECO'd netlists while a proof runs, so a proof passes only where its inputs still have
# the hashes of its key.
eco_proof_inputs_kept = grep -E '^[0-9a-f]{64}  ' $< | sha256sum --check --quiet || \
	{ echo "FAIL an input of the proof changed while it ran"; exit 1; }

# $(call eco_top_proof,FOLDER,STATE) writes the top's job with the revision's bit 0 taken as STATE.
define eco_top_proof
	test -n "$(realpath $(ECO_BUILD))"
	rm -rf $(1) && mkdir -p $(1)/in
	python3 flow/port/remove_ports.py $(TOP_BUILD)/final.v $(1)/release.v --port scan_out
	python3 flow/port/remove_ports.py $(ECO_BUILD)/top/final.v $(1)/eco.v --port scan_out
	python3 flow/eco/hold_netlist.py $(1)/release.v $(1)/in/golden.v $(ECO_PROOF_TIES) --lef $(TOP_PORT_LEF) \
		--hold-pin '$(ECO_PROOF_PORT_PINS)=0' > $(1)/hold.log
	python3 flow/eco/hold_netlist.py $(1)/eco.v $(1)/in/candidate.v $(ECO_PROOF_TIES) \
		$(foreach lef,$(SC_LEF) $(TOP_PORT_LEF),--lef $(lef)) --hold-pin '$(ECO_PROOF_PORT_PINS)=0' \
		--hold '$(ECO_PROOF_REVISION)=$(2)' >> $(1)/hold.log
	rm $(1)/release.v $(1)/eco.v
	$(call equivalence_job,tools/eco_top_equivalence.yaml,$(ECO_PROOF_TOP_LIBS),$(1)/job.yaml)
endef

$(ECO_PROOF)/top.key: FORCE
	$(call stage_key,$(ECO_PROOF_TOP_INPUTS),ECO_PROOF_TOP_LIBS ECO_PROOF_REVISION ECO_PROOF_PORT_PINS)

$(ECO_PROOF)/top.pass: $(ECO_PROOF)/top.key
	$(call eco_top_proof,$(ECO_PROOF_REAL)/top,0)
	$(call equivalence,$(ECO_PROOF_REAL)/top,job.yaml,$@.new)
	$(eco_proof_inputs_kept)
	mv $@.new $@

# BAD INPUTS
# The proof with the change let through must end not equivalent (exit 1), with the revision's bit 0 as built. An answer of no difference, no answer or a refused job
# fails the test.
eco_proof_expect_difference = ( $(call equivalence,$(1),job.yaml,$(1)/verdict.txt) ); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2): not equivalent, as expected"; \
	else echo "FAIL $(2): exit $$status, where not equivalent (exit 1) was expected"; exit 1; fi

eco-proof-test:
	$(call eco_top_proof,$(ECO_PROOF_REAL)/top_test,1)
	@$(call eco_proof_expect_difference,$(ECO_PROOF_REAL)/top_test,top with the revision bit 0 as built)
