# Command lines of the synthesis, layout and equivalence tools. The flow's make files call these
# variables and name no tool themselves.

# SYNTHESIS
# The caller exports SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_OUT, SYNTH_LIBS and SYNTH_LEFS, and
# may add SYNTH_PARAMETERS, SYNTH_BLACKBOXES, SYNTH_DONT_USE and SYNTH_MACRO_LIBS.
synthesize = gatesyn --run-record "$$SYNTH_OUT/run.json" tools/synth.tcl

# Reference of the RTL for the equivalence proof: $(call synthesis_reference,TOP,OUT,REMOVED_PORTS,LIBS,SOURCES)
synthesis_reference = gatesyn ref --top $(1) -o $(2) $(foreach port,$(3),--remove-port $(port)) \
	$(foreach lib,$(4),--lib $(lib)) $(5)

# LAYOUT
# One session of the router on a Tcl script: $(call layout,SCRIPT[,RECORD]). With a record, the
# session stops at any constraint that matches nothing or any value it would have to guess, and
# its exit code follows the checks that the script names through run_checks.
export LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = laypnr $(if $(2),--run-record $(2) --no-guess) -exit $(1)

# EQUIVALENCE
# $(call equivalence_job,TEMPLATE,LIBS,JOB) writes a job with the netlist's libraries, and
# $(call equivalence,FOLDER,JOB,VERDICT) runs it and writes its verdict line. The job and its inputs
# lie in FOLDER, which must be a real path; the run fails unless the proof passes.
equivalence_job = { cat $(1); printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(2) | sed 's/, $$//')"; } > $(3)
equivalence = (cd $(1) && eqcheck --config $(2) > run.log 2>&1); status=$$?; \
	grep -i verdict $(1)/run.log | tee $(3); exit $$status

# SIMULATION
# A four-state run of a bench from unknown registers: $(call four_state_run,FILE_LIST,TOP,CACHE,THREADS,PLUSARGS).
# It exits non-zero on $error, $fatal or a failed assertion. Cell models and netlists without a time unit take
# the benches' 1 ns.
four_state_run = poppy sim --timescale 1ns/1ps -f $(1) -nospecify --top $(2) --seed 1 --threads $(4) \
	--build-threads $(4) --cache $(3) $(5)
