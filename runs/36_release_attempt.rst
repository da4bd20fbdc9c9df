Release attempt of the mended RTL
=================================

Run 36 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=36`` in a fresh clone of commit
4131b42 on an empty build folder, started at 19:02. An earlier start from b2f3478 was stopped in
its tile stages when run 35 showed that the top's last global route needed more congestion
iterations.

The tile was built by 19:35 and its sign-off passed beside the top's build::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top reached its final stage at 21:25 with no router marker, and its ECO stage printed the same
figures as the working build of run 37 at every pass, down to the last::

    Routed block: setup -0.850 ns (TNS -22.075), hold -0.558 and -0.191 ns at slow and fast
    Routed pass 4: setup 0.120 ns (TNS 0.000), hold -0.004 and 0.051 ns at slow and fast
    ECO: setup, hold, electrical or clock arrival misses left after three passes

The top's sign-off had failed two groups, as run 37's sign-off of the same layout did, when it was
stopped::

    FAIL  electrical   25 of 37 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sram6.u_macro/A_DIN[26] 1.126 ns (at most 0.5952), u_sram7.u_macro/A_DIN[27] 1.015 ns (at most 0.5952)
    FAIL  slack        82 of 84 items passed
            fail hold/func/slow_1p08V_125C: -0.004031 ns (at least 0), g_link[3].u_writer.link_data[23]$_DFF_P_/Q to u_sram3.u_macro/A_DIN[23]; 1 of 6843 endpoints miss
    PASS  lvs          11 of 11 items passed

Run 37's sign-off also named the port skew of ``enable_q`` (0.675 ns against 0.5 ns). The run was
stopped at 22:02 during the top's drc group, since its result was known and the fix (the hold stage,
commit 86f096e) was being run in the working build. It is not a release, and it wrote nothing to
runs/signoff.csv that was kept.
