=======================================================
Run make-signoff-2: clean checkout of the balanced scan chains
=======================================================

Commit ``38e5c8b`` was cloned into an empty folder and ``make THREADS=4
signoff`` was run there with an empty ``HOME``. It took 20 minutes 33
seconds and failed, on two counts::

    SIGNOFF PASS spc_slice: 27 passed; not applicable: lock, frozen, macros,
    rebuilt, levels, goals, faults
    SIGNOFF FAIL spc_top (not signed off): 29 passed; failed: record; not
    applicable: lock, frozen, rebuilt, faults
            fail cell_area_um2: 1.7723e+05, recorded as 1.8314e+05
            fail wire_length_um: 2.1565e+06, recorded as 2.2728e+06
    PASS scan shift through 4 chains, 2104 cycles
    PASS scan shift through 8 chains, 6208 cycles
    PASS four-state: 42 controls known in 667 cycles after reset
    FAIL setup slack -0.384 ns at ss_100C_1v60 in func
    FAIL make signoff: signoff-top own-checks

The record check compared the rebuilt top with ``runs/signoff.csv`` as it
stood at ``38e5c8b``, which still held the figures of top-signoff-3. The
figures of top-signoff-4 were committed after it (``30fdebf``), and the
clean rebuild gave those exactly (cell area 177,230 um2, wire 2,156,521 um,
setup +0.086 ns, hold +0.109 ns), so the layout rebuilds unchanged from the
committed files. The flat timing miss is the one recorded in top-signoff-4.
The clock report, the floorplan checks and the planted faults passed.

The test command ``bash .ci/run`` passed in another clean clone of
``38e5c8b`` (6 passed, 0 failed).
