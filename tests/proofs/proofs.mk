# Equivalence proofs of lane mutants that the mutant draw leaves undecided,
# and their negative controls

PROOF_BUILD = $(BUILD)/proofs
PROOF_CPUS ?= 0-4
PROOF_JOBS ?= 5

PROOF_MUTATIONS = qctx_write_issue_stuck qctx_access_stuck hdr_datao_high_every_cycle \
	qctx_control_write_enable qctx_control_read_enable hdr_control_hlen_inverted
PROOF_MUTANTS = $(PROOF_MUTATIONS:%=$(PROOF_BUILD)/mutants/%.v)

# The proofs that the mutants change no output that is read: both bank 2
# mutants in the functional mode and with test_mode held, and the header
# mutant at every record that the unit pushes.
MUTANT_PROOFS = lane_qctx:write_issue_stuck lane_qctx:access_stuck \
	lane_qctx:write_issue_stuck_static_test_mode lane_qctx:access_stuck_static_test_mode \
	lane_hdr:datao_high_pushed_records
# The same at every output in every cycle, and with test_mode free to
# change. These fail: the header mutant changes the record output between
# pushes, and a test_mode toggle loads the engine's read word while no
# answer is due.
MUTANT_PROOFS_EVERY_CYCLE = lane_hdr:datao_high_every_cycle \
	lane_qctx:write_issue_stuck_test_mode lane_qctx:access_stuck_test_mode
MUTANT_PROOF_CONTROLS = lane_qctx:control_write_enable lane_qctx:control_read_enable \
	lane_hdr:control_hlen_inverted

$(PROOF_BUILD)/mutants/qctx_%.v: tests/proofs/mutate.tcl rtl/lane/lane_qctx.v
	tclsh tests/proofs/mutate.tcl qctx_$* $@

$(PROOF_BUILD)/mutants/hdr_%.v: tests/proofs/mutate.tcl rtl/lane/lane_hdr.v
	tclsh tests/proofs/mutate.tcl hdr_$* $@

mutant-proofs: $(PROOF_MUTANTS)
	PROOF_MUTANTS=$(abspath $(PROOF_BUILD)/mutants) PROOF_JOBS=$(PROOF_JOBS) \
		taskset -c $(PROOF_CPUS) tests/proofs/run_proofs.sh PASS $(PROOF_BUILD)/proofs $(MUTANT_PROOFS)

test-mutant-proofs: $(PROOF_MUTANTS)
	PROOF_MUTANTS=$(abspath $(PROOF_BUILD)/mutants) PROOF_JOBS=$(PROOF_JOBS) \
		taskset -c $(PROOF_CPUS) tests/proofs/run_proofs.sh FAIL $(PROOF_BUILD)/controls $(MUTANT_PROOF_CONTROLS)

mutant-proofs-every-cycle: $(PROOF_MUTANTS)
	PROOF_MUTANTS=$(abspath $(PROOF_BUILD)/mutants) PROOF_JOBS=$(PROOF_JOBS) \
		taskset -c $(PROOF_CPUS) tests/proofs/run_proofs.sh PASS $(PROOF_BUILD)/every_cycle $(MUTANT_PROOFS_EVERY_CYCLE)

.PHONY: mutant-proofs mutant-proofs-every-cycle test-mutant-proofs
