# ================================================================
# signoff.mk  Whole sign-off of every level and the own checks
# ================================================================

# The slice first, since the top's levels check reads its run
.PHONY: signoff signoff-slice signoff-top own-checks

signoff-slice: gds-slice views-slice synth-slice
	signoff run signoff/spc_slice.toml

signoff-top: gds-top synth-top
	signoff run signoff/spc_top.toml

# Targets that the sign-off command does not measure: scan shift,
# unknown outputs after reset, flat timing, skew and insertion across
# levels, slice outline and utilisation, channel widths and SRAM gaps.
# The IR feed points of the top's configuration are held to its DEF,
# the top's final netlist is proved against its RTL with test_mode free,
# the power of both levels is broken down by group and unit, setup is
# analysed at the cold slow corners, and the reset mutant of a lane's
# stage 3 valid bit is proved equal by induction, the merger is run in
# lockstep with its reference model and the hit writer with its release
# 1.4 version, and the testbench runs with LANES = 5.
own-checks:
	$(MAKE) -k --no-print-directory scan-shift-slice scan-shift-top fourstate bench-final flat-timing clock-report bench-lanes5 test-own-checks equiv-final-top test-equiv-final-top \
	    floorplan-check-slice floorplan-check-top floorplan-check-slice-routed test-floorplan-check-routed power-sources-check sram-scaling-check cold-corner test-cold-corner proof-lane-reset test-proof-lane-reset \
	    power-breakdown test-power-breakdown lane-stage-slack lockstep test-lockstep

# Every step runs, and the target fails at the end if any step failed
signoff:
	@failed=""; \
	 for target in signoff-slice signoff-top own-checks; do \
	     $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	 echo "PASS make signoff"
