=======================================================
Run make-signoff-1: every level from a clean checkout
=======================================================

Commit ``8ce3c6f`` was cloned into an empty folder and ``make THREADS=4
signoff`` was run there with an empty ``HOME``. It synthesized and laid out
the slice, ran the slice's whole sign-off run, made the slice abstract and
views, laid out the top, ran the top's whole sign-off run, and then the
project's own checks. It ended in 20 minutes 7 seconds::

    SIGNOFF PASS spc_slice: 27 passed; not applicable: lock, frozen, macros,
    rebuilt, levels, goals, faults
    SIGNOFF PASS spc_top: 30 passed; not applicable: lock, frozen, rebuilt,
    faults
    PASS scan shift through 4 chains, 2104 cycles
    PASS scan shift through 8 chains, 8269 cycles
    PASS four-state: 42 controls known in 667 cycles after reset
    PASS the check failed on chain_cut
    PASS the check failed on scan_enable
    PASS the check failed on cfg_ack_reset
    PASS the check failed on spef_net_missing
    PASS the check failed on slice_clock_open
    PASS spc_slice floorplan and scan targets on build/spc_slice/place.odb
    PASS spc_top floorplan and scan targets on build/spc_top/place.odb
    PASS make signoff

The flat timing and the clock report ran between these lines and met their
limits. The ``FAIL`` lines in the log are those of the planted faults, each
followed by the line that the check failed on it as it should.

The lock check was not applicable in the clone, because the locked limits
stand outside the checkout. It passed in the runs made in the working
checkout (slice-signoff-3, top-signoff-3).

Before this run, a clean build stopped at the top's GDS rule, whose
prerequisites named the slice abstract by an absolute path that no rule
made. Commit ``fe8a63f`` fixed that.
