===================================
Run 11: whole sign-off of lf_engine
===================================

1 Result
========

The sign-off command ran in full on the partition of run 06 (about 95 minutes on six cores). Its
lines, cut to the verdicts::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_banks.g_bank[1].u_sram.u_port.u_clock_gate.u_icg/CLK 0.08325 ns (at most 0.07)
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF FAIL lf_engine (not signed off): 27 passed; failed: electrical

The run read the pending list as it stood when it started, which did not yet list the
electrical miss, so it ends FAIL rather than OPEN. Its figures were recorded in
``runs/signoff.csv`` (setup slack 11.7 ps, hold slack 8.4 ps, power 45.1 mW, cell area
17,604 um2, core 50,563 um2, 59,214 synthesized cells).

The timing reports give these worst slacks (no path fails, so TNS is 0 in every case).

.. list-table:: Partition timing at sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +11.7
     - +21.2
   * - func
     - FF
     - +176.8
     - +8.4
   * - shift
     - SS
     - +3,648
     - +21.2
   * - shift
     - FF
     - +3,813
     - +8.4

Static IR drop is 0.43% on VDD and 0.39% on VSS against the partition's 1.0% share. Coverage
is 98.8% of lines and 98.9% of branches. Mutants at this level: 27 of 30 overall and 17 of 20
in control logic are caught, with survivors in the shared-edge beat counter, the narrow filter's
upper clamp, a reset of the output's last flag, a write-back slot's clock-gate enable, the
strip-return count and the west ready register.

2 Cause of the miss
===================

The two failing pins are the clock inputs of the bank macros' clock gates on banks 1 and 5. The
tree taps these gates five to eight levels above the register leaves so that the macros are
clocked early enough for their 50 ps input hold, and the tap wire to these two gates is long.

3 Next
======

A scripted ECO on the routed database puts a clock buffer beside each of the two gates (or a
lower tap for them in the clock stage). The mutant survivors above want better tests. Neither was
done in this run.
