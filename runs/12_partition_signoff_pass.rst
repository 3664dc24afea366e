=======================================================
Run 12: partition clock taps, port buffers and sign-off
=======================================================

1 Cause
=======

Run 11 left the partition's whole sign-off run with one failing check, electrical: the clock
pins of the clock gates of banks 1 and 5 saw 83 ps against 70 at SS. Both gates were tapped to
one BUFx6f seven levels up the tree, about 110 um away, which also drove two local buffers.

2 Fix
=====

The clock stage now puts a repeater (BUFx12f) halfway along any macro clock-gate tap longer than
60 um, and measures the macros' lead with the repeater in place before it settles on a tap. Five
of the eight bank gates got one::

    Clock tree: u_banks.g_bank\[1\]...u_icg taps clknet_4_6_0_core_clk, 7 levels above its leaf
                through u_banks_g_bank_1_..._tap53773, 81.9 ps ahead of 8 drivers at SS

A first rebuild then failed sign-off's port check on one input, ``line_data_valid``, which now
met logic directly after repair. The route stage adds a buffer to each switching port whose net
reaches logic with no buffer, delay cell or inverter, and keeps it from later repair (one port in
this run). The flow's extraction and routed repair also moved into a tool hook, with the same
commands, and the partition's results stayed the same.

3 Results
=========

The table compares the final extraction of run 06 (signed off as run 11) with this run.

===============================  =================  =================
Figure                           run 06             run 12
===============================  =================  =================
SS setup WNS, flow               +10.8 ps           +8.3 ps
Hold WNS SS / FF, flow           +20.4 / +8.5 ps    +21.2 / +8.5 ps
Bank clock-gate CLK slew, SS     83.3 ps            under 70 ps
Port buffers added by the flow   none               1
Hold cells at the tree           about 10,300       9,967
Utilization (routed core)        57.5%              57.4%
SLVT share                       15.2%              16.0%
Trunk on M5-M6, flow / own check 95.7% / not run    95.8% / 98.9%
Register latency SS, mean        not read           399.5 ps
===============================  =================  =================

The whole sign-off run is summarized in section 4.

4 Sign-off
==========

The sign-off command ran in full on this layout from a clean checkout of the commit that drops
the partition's electrical pending row (about 100 minutes on five cores, beside other work). Its
verdict lines::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    ...   (28 checks in all)
    SIGNOFF PASS lf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, from report.json, are listed below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup WNS func SS / FF                 +11.4 / +184.1 ps
Hold WNS func SS / FF                  +21.1 / +8.5 ps
Setup WNS shift SS / FF                +3,647.8 / +3,820.5 ps
Hold WNS shift SS / FF                 +21.1 / +8.5 ps
TNS                                    0 in every mode and corner
Clock skew, latency (SS)               53.9 ps, 398.6 ps
Placed cells, synthesized cells        128,341, 59,214
Utilization                            57.3%
Router violations, DRC beyond stock    0, 0
IR drop                                0.40% (2.83 mV)
Power (workload, TT)                   44.7 mW
Coverage, lines / branches             99.8% / 99.5%
Mutants caught, all / control          28 of 30 / 16 of 20
=====================================  =====================================

The layout was built again later by the flow with the macro-tap and scan-swap changes of the
top's closure (run 13), which leave the partition alone: its final DEF came out identical to
the one this run read, apart from the header.

5 Open
======

Six mutants of the draw survive, two of the 30 drawn over all modules and four of the 20 in
control logic (93.3% and 80% caught, against bars of 26 of 30 and 14 of 20). Of the seven
survivors of run 11, the narrow filter's upper clamp is now caught by the workload run,
whose stripes near 0 and 1023 drive the filter past both ends of the pixel range. The others
were examined against the top-level bench: the shared-edge beat counter's bit 6 only shifts
timing by a cycle, the output's last flag drives a pin the top leaves open, the west ready
register's two survivors change ready only in cycles where the neighbour ignores it, a
strip-return compare was proved equivalent under the engine's own protocol, and a write-back
slot's enable needs a queue depth of 6 that no run reached (3 at most, 4 in 171 random runs).
A bench that drives one partition's pins alone would reach some of these; none was written.
