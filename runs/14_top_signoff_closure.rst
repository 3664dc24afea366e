======================================
Run 14: top setup and slew at sign-off
======================================

1 Cause
=======

Run 13 left the top's whole sign-off run with setup 19.3 ps short at SS on three endpoints from
``u_engine0`` to the collector's input registers, one data pin at 70.85 ps against 70, its
gate-level runs stopped by a partition assertion before reset, and a static drop of 2.2% on
each rail. The flow's own timing of that layout had read +0.9 ps.

2 Runs
======

Each top run took 8 to 12 minutes from the floorplan on eight threads. The table lists the runs
that decided something, with the flow's SS setup WNS at global route and at the end, and what
the sign-off command read (``--only slack,electrical``) where it was run.

===  ======================================================  ==========  =========  ================
Run  Change                                                  Global      Final      Sign-off
                                                             route
===  ======================================================  ==========  =========  ================
a    collector input registers held under their              -252 ps     -156 ps    not run
     partitions' output pins
b    those registers midway to the collector, closing-link   -144 ps     not run    not run
     near stages beside their senders
c    no register guide; the input registers of u_engine0     -55 ps      +0.25 ps   -8.1 ps, 3 slews
     and u_engine1 clocked two delay cells late                                     over 70 ps
d    c, with the routed repair aiming 20 ps and 15% of       -55 ps      +0.24 ps   -0.9 ps, 7 slews
     slew higher                                                                    over 70 ps
e    d, with a round on parasitics with the vias'            -35 ps      +7.0 ps    +5.0 ps, none
     resistance, closing-link near and middle stages at
     30% and 65% of the way, M7 straps 5.4 um apart
===  ======================================================  ==========  =========  ================

Run a moved the long wire behind the input registers, where 900 um of it and the collector's
merge logic fell into one cycle: repair laid a buffer every 16 to 30 um, at about 1 ps a
micron. Run b halved both wires but put the closing link's near and middle stages 585 um
apart. Run c kept run 13's placement and delayed only the far partitions' input registers,
whose next stage stands beside them.

The gap between the flow and the sign-off command in run c came from the extraction. The
layout tool's extraction gave the same slack with and without resistance on the cut layers,
while the sign-off command's parasitics, read into the flow's own timer, gave the command's
figure (-8.23 ps on ``u_line_buffer.u_banks.bank_data[201]``). The top's ECO stage therefore
writes its routed DEF, extracts it again in OpenROAD with the platform's cut resistance
(``flow/broom_lf/via_extraction.tcl``), and moves cells on paths under 6 ps and drivers of nets
within 3% of the slew limit to a faster flavour of the same footprint, which needs no new wire::

    Via round: before, setup -7.01 ps (SS), hold 10.67 ps, 3 slew violations
    Via round: slew drivers (4 cells), setup -5.38 ps (SS), hold 10.67 ps, 1 slew violations
    Via round: setup batch 0 (17 cells), setup 5.14 ps (SS), hold 10.67 ps, 1 slew violations
    Via round: 21 cells to a faster flavour, 29541 of 128859 cells SLVT now (22.9%)

The one violation left in that round is a clock pin at the SDC's 40 ps clock limit.

3 Results
=========

The table compares the layout of run 13 with run e.

===============================  ====================  ======================
Figure                           run 13                run 14 e
===============================  ====================  ======================
SS setup, flow / sign-off        +0.9 / -19.3 ps       +7.0 / +5.0 ps
Hold, FF, flow / sign-off        +10.6 ps / met        +11.7 / +12.0 ps
Slew over limit, sign-off        1 pin (70.85 ps)      none
Placed cells (own count)         125,761               128,859
SLVT share                       22.9%                 22.9%
Trunk on M6-M7 (own check)       98.5%                 98.4%
Channels                         8 um                  7.99 to 8.05 um
Flat timing, func SS             +8.1 / +21.2 ps       +14.9 / +21.2 ps
Flat clock skew, SS              183.4 ps              180.6 ps
===============================  ====================  ======================

Flat timing across both levels (``checks/flat_timing.sh broom_lf``) passes in both modes and
corners: func FF +358.5 / +8.6 ps, shift SS +380.9 / +21.2 ps, shift FF +669.4 / +8.6 ps
(setup / hold). Its clock check still fails: the registers of one partition alone span 125 ps
(758 to 899 ps at SS), the top's own 718 to 889 ps, while the four partitions' clock pins lie
within 15 ps of each other and the port registers on both sides of the partition pins within
90.6 ps.

4 Partition
===========

The partition's RTL changed only in its assertions, which now wait for a flag that the reset
sets (Broom-LF Design Review, section 4). Synthesis gave the same netlist, and the partition's
rebuild gave the same DEF, GDS, LEF and Liberty views, byte for byte. The sign-off command ran
in full on it from a clean checkout of the commit that adds the routed margins (about 70
minutes on six cores, beside top runs)::

    SIGNOFF PASS lf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of run 12: setup func SS / FF +11.4 / +184.1 ps, shift +3,647.8 /
+3,820.5 ps, hold +21.1 / +8.5 ps in both modes, TNS 0, clock skew 53.9 ps at 398.6 ps of
latency, utilization 57.3%, IR drop 0.40% (2.83 mV), 44.7 mW, coverage 99.8% of lines and 99.5%
of branches, mutants 28 of 30 and 16 of 20 control, 128,341 placed cells, router violations 0
and DRC 0 beyond the stock block's.

5 Top sign-off
==============

The sign-off command ran in full on layout e from a clean checkout of the commit that drops the
top's slack, electrical and gate-level pending rows, with the partition's run of section 4 in
place. Its verdict lines, as far as the run had come when this record was written (about 90
minutes in)::

    PASS  lock, size, structure, design, bench, equiv, crossings, coverage, placement, rtl,
          grid, mutants, electrical, parasitics, slack, corners, lvs, power, macros,
          exceptions, clocks, constrained, sdc, routing
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload: fails from seed3: %Error: lf_loader.sv:227: Assertion
            failed in broom_lf_tb.dut.u_u_engine3.u_loader
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.4503 % (at most 1), 10.2 mV at u_engine1 (433.404, 278.229)
            fail drop/VSS: 1.4493 % (at most 1), 10.1 mV at u_engine3 (1004.51, 277.845)

The routing check (router violations, opens and shorts) passed after 88 minutes. The drc
check had finished 251 of its 882 windows, and levels and goals had not reported, so the run
has no verdict line or report.json here. Its timing, read from the
command's own timing tables, is listed below.

==========  ===============  ===============  =====
Mode        Setup SS / FF    Hold SS / FF     TNS
==========  ===============  ===============  =====
func        +5.0 / +277.5    +34.4 / +12.0    0
shift       +326.2 / +623.5  +34.4 / +12.0    0
==========  ===============  ===============  =====

Coverage is 98.8% of lines and 98.9% of branches and mutants 26 of 30 and 18 of 20 control.
The top's own cells and macros draw 26.8 mW in the workload (the sum of the power check's
instance table), and each partition counts with the 44.68 mW of its own run.

The gate-level failure comes from the random start, not from the design. From the third start,
the reset pipeline (two synchronizer stages, the core reset register and one register under
each partition) held a short pulse from its random state before the bench's reset reached it.
That pulse set the partition's assertion flag and left ``u_engine3``'s loader half reset, so
its first assertion fired at 2 ns. The assertions now wait for eight consecutive cycles of
reset, which the interface requires of every reset. With that RTL, all 48 runs of the final
netlist pass in the command's own harness, rebuilt beside it from its command lines (12 failed
before); the files.synth runs had passed already. Synthesis drops the count, and the netlist
is unchanged, but both levels' whole runs are due again on this RTL.

The drop fell from 2.2% to 1.45% with the M7 straps twice as dense, and the command's current
file shows why it stays high: each partition's power is drawn at the partition's centre, and
the current converges there through the partition's M6 pin straps and the top's M7 straps,
4.4 mA in the M7 segment beside each centre at the old pitch.

6 Scan and own checks
=====================

The scan shift simulation of the top's final netlist, with both levels' netlists and the kit's
cell models, passes in about 50 minutes, most of it in building::

    Scan shift broom_lf: PASS, 172 chains of 275 to 577 flops, 80 inverting, 96988 scan flops,
    each shifted and seen at scan_out

The own checks on layout e read: SLVT 16.0% (partition) and 22.9% (top), trunk 98.9% on M5-M6
and 98.4% on M6-M7, utilization 57.4%, channels 7.99 to 8.05 um, all passing; flat timing passes
and the flat clock check fails as in section 3.
