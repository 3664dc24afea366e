=================================
Run 13: top timing closure
=================================

1 Cause
=======

Run 10 left the routed top 58 ps short at SS on two kinds of path: scan inputs of the middle
partitions, buffered around the line-buffer macros, and the strip ring's closing link, whose
two register stages the placer had left near the middle of the die, 600 um from the late
outputs of ``u_engine3``. Twenty-two pins broke their slew limits, the trunk share was 94.9%
and the top had no power feed points.

2 Runs
======

The top was rebuilt fourteen times in this round, at about 15 minutes a run. The table lists the
runs that decided something, with the flow's final SS setup WNS (global route where the run was
stopped there).

===  =========================================================  =============  ================
Run  Change                                                     SS setup       Outcome
===  =========================================================  =============  ================
a    scan ports timed for setup in shift only; closing-link     -999 ps        an edit of the SDC had
     stages moved to the die's ends                                            dropped its reset and
                                                                               crossing sections
b    SDC restored; stages a quarter of the die in               -400 ps (GRT)  logic stayed where
                                                                               global placement had
                                                                               put the stages
c    three-stage closing link, no placement guide               -46 ps         far stage 600 um from
                                                                               the receiving pin
d    far stages held at the receiving corner through global     -120 ps        reset terms on the
     placement (scan swap now keeps a placed flop's place)                     partitions' readies
e    no reset term on the partition-facing readies              +5.4 ps        9 clock pins over 40 ps
f    macro tap repeaters every 50 um                            -62.7 ps       first ready stage left
                                                                               far from its pin
g    first ready stage held with the far stage                  +0.9 ps        5 clock pins over 40 ps,
                                                                               SLVT 27.1%
===  =========================================================  =============  ================

Two causes were outside the layout. The top's macro clock gates are clocked about 500 ps ahead
of the registers for the macros' input hold, so the reset term of their enables, taken from the
shared reset register, missed by 262 ps: a register beside each macro now holds its gate open.
The closing link's two stages could not span 1,130 um from outputs that leave the partition
560 to 645 ps after its clock: it now has three, a strip hop of 4 cycles, the most the
requirements allow.

3 Results
=========

The table compares the final extraction of runs 10 and 13 (run g above), from the flow's own
reports and the project's checks.

===============================  ====================  ======================
Figure                           run 10                run 13
===============================  ====================  ======================
SS setup WNS (core_clk)          -58 ps                +0.9 ps
Setup TNS                        -1.96 ns              0
Hold SS / FF                     +26.5 / +9.9 ps       +33.1 / +10.6 ps
Pins over slew limits (SS)       22, worst clock 57    5 clock pins, worst
                                                       44.9 ps against 40
Router violations                0                     0
Trunk on M6-M7, flow / own       94.9% / not run       95.8% / 98.5%
SLVT share                       20.1%                 22.9% (27.1% before
                                                       the ECO's recovery)
Channels                         8 um                  8 um
Top registers, SS mean           753 ps                777 ps
Hold cells, tree / route         not read              3,721 / 1,076
Scan chains                      172                   172, 275 to 577 flops
===============================  ====================  ======================

The global router's incremental repair passes report overflow of 5,000 to 10,000 tracks in the
band just under the partitions, which the reroute passes clear: every run here routed with no
violation. Five clock pins stay over the SDC's 40 ps clock slew at SS, and the slack margin of
0.9 ps in the flow's timing is thin. Both are taken up by the whole sign-off run in section 4.

4 Sign-off
==========

The sign-off command ran in full on the layout of run g from a clean checkout (about 90 minutes
on six cores), after the partition's whole run had passed (run 12). Its verdict lines, cut::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3: %Error: lf_fifo.sv:100:
            Assertion failed in broom_lf_tb.dut.u_u_engine0.u_line_reader.u_words
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst max_length105607/A 0.07085 ns (at most 0.07)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.019312 ns (at least 0), u_engine0/pixel_out_data[50] to
            u_collector.port_data[50]$_DFF_P_/D; 3 of 34728 endpoints miss, by 0.02612 ns in all
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.1614 % (at most 1), 15.1 mV at u_engine3 (1004.51, 278.229)
            fail drop/VSS: 2.1996 % (at most 1), 15.4 mV at u_engine0 (147.852, 277.845)
    PASS  lock, size, structure, design, equiv, crossings, placement, coverage, rtl, bench,
          grid, macros, parasitics, corners, power, exceptions, constrained, clocks, sdc, lvs

The drc, routing, levels and goals checks were still running when this record was written, so
the run's verdict line and report.json are not in it; the checks above already make it a FAIL.

Causes, as far as they were read:

* Setup: the collector's input registers for ``u_engine0`` sit near the collector at the east
  end (``port_data[50]`` at x = 794 um), 600 um from the partition's pins, where the plan puts
  a register stage under each partition. The flow's own timing read +0.9 ps on this path.
  Guiding those registers under their partitions, as the closing link's stages are, is the
  next step.
* Gate-level runs: at the top the partitions run as RTL, from random register values. The
  partition RTL's immediate assertions fire at the first clock edge, before the registered
  reset reaches the engine. Qualifying them changes the partition's RTL, so it waits for the
  next pass of both levels' whole runs.
* IR drop: the top's feed points model the chip's straps in rows 40 um apart crossing the top's
  M7 straps. The partitions' current (about 45 mW each) reaches their M6 pins through those
  straps, and the drop peaks over the outer partitions.
* Mutants: this run's commit still held the bench before the core reset run was retimed; CI on
  the last commit reads 26 of 30.

5 Not run or open
=================

Flat timing across both levels passes on register paths (section 3), but the flat clock skew
is 183.4 ps at SS against 100: the top's registers come out at 721 to 849 ps and the
partitions' at 769 to 905 ps. The top's scan shift simulation was started twice and stopped
both times to keep memory for the sign-off runs; the chain trace passes (172 chains, 275 to 577
flops, 96,988 scan flops) but the shift itself was not simulated at the top in this round.
