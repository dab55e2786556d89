R28 to R31: second repairs after release 1.4, and their layout
===============================================================

The first repairs after release 1.4 left three causes that broke the requirements or the
specifications at the ports with legal input, and the specification's ``parser`` run judged
what its comment did not say. This record covers the three repairs, their cases, the layouts
that followed and the whole sign-off run of the last one.

Repairs and their cases
-----------------------

Each repair has a case in ``tb/repair_reset_cases.svh``, ``tb/repair_stop_cases.svh`` or
``tb/repair_tick_cases.svh``, written from the documents apart from the RTL change and run by
``make repair-sims`` in the simulator. The figures of the RTL before the repairs come from the
simulator on commit ``b659d11`` with ``+keep_going``, those after from ``make repair-sims`` on
the repaired RTL (16 runs, 0 failed, no listed miss).

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - before
     - after
   * - ``ahb_reset_early``
     - the AHB register file recorded a taken address phase only in its three-stage transfer
       record, so a transfer taken at an earlier edge of ``rst_fab_n`` had shifted out by the
       first live edge, and its held data phase ended OKAY
     - 304 of 304 reads and writes of ``LATE_GUARD``, taken 2 to 25 edges before the rise of
       resets of 0.1 to 0.5 us, end OKAY without their effect after 4 to 27 wait states
     - pass; each ends with a two-cycle ERROR and no effect
   * - ``ahb_reset``
     - the same cause at edge −1
     - edge −1 ends OKAY without its effect (a listed miss)
     - pass, no listed miss
   * - ``ref_stop_return``, ``ref_stop_in_reset``
     - the clock monitor's beacon synchronizers, last beacon values and quiet counts were
       reset by ``rst_fab_n``, so a clock that showed a beacon change soon after the release
       counted as running however long it had stopped
     - 18 of 23 and 12 of 12 stops read ``REF_STATUS`` 0x3 and ``ref_time_valid`` 1 after
       the return, where the same stops without ``rst_fab_n`` read 0x4
     - pass
   * - ``dsp_stop_return``
     - the same cause, for clk_dsp
     - 4 of 30 stops leave ``STEP_COUNT`` unchanged and ``DSP_STATUS`` 0xE05
     - pass
   * - ``lost_tick_reset``
     - the tick test compared two bits of the captured tick count, so a count that advanced
       by 5 or 9 read as an advance by one and the gap as a clk_ref pause
     - 10 of 32 stops within one ``rst_fab_n`` read 0xE05 with no step (stops of 0.325 to
       0.358 us and 0.72 to 0.76 us)
     - pass, one step each

The AHB register file now keeps a flop without reset that follows whether a data phase of the
slave is open. A data phase still open at the first live edge whose transfer is not among the
three recorded edges ends with ERROR there. It is not served, because where ``ahb_hready``
stays 0 through the power-up reset that flop keeps its power-up value, and an ERROR to an idle
master has no effect where a served write from an arbitrary held address would. The clock
monitor's watch of each clock (synchronizers, last beacon value, quiet count, live mark and
handshake) is cleared by that domain's reset as seen in clk_fab only, and ``rst_fab_n`` clears
only the running bits. The settle count and the shorter clk_ref window after the release are
gone. The tick test compares the whole count.

The locked testbench's ``parser`` run now sets ``OFFSET`` 50 us past the last of its claim-timing
check's nine packets, and it passes on the repaired RTL in the simulator and in the sign-off
command's bench. Its five rows left ``tb/pending``, which is empty.

Layouts
-------

R28 laid out the RTL of commit ``f2945f9`` on the release 1.4 floorplan with the flow of
release 1.4's repairs. Its whole ``signoff run --record`` ended in SIGNOFF FAIL with 28 checks
passed and two failing:

::

    FAIL  mutants      1 of 2 items passed, 1382 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 0 (all): rtl/difi_parser.sv:429: u_parser.guard_seconds is never reset
    ERROR faults       11 of 12 items passed, 298 s
            error south_sram_unflipped: the command fails without the fault: make[1]: *** [Makefile:332: check-final] Error 1

The faults check runs ``make check-final`` on the clean build, which failed on utilization:
52.53% over the L, outside 52% within half a point. The layout held 4,494 um2 more cells than
R25's. Of that, 6,309 um2 came from synthesis. A unit synthesis of both RTL versions
(``make size-table``) put about 500 um2 of it in the three changed modules and spread the rest
over unchanged ones (``u_nco_mixer`` +1,341 um2, ``u_summer`` +900 um2), which is the
synthesis drawing its cells anew on a changed text. The clock tree took 1,860 um2 more, in
larger leaf buffers.

Survivor 0 changes no output: ``guard_seconds`` is loaded at every edge and read only through
``threshold_seconds``, whose result counts only while ``threshold_valid``, which is 0 in the
first two cycles after a reset. The sign-off command's proof of it ran out of its time (20 s of
CPU) and counted it as a survivor. The same mutant was proved equivalent on the RTL of R25.

Three attempts at utilization followed, each judged on the routed layout by
``make check-final``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - synthesized area (um2)
     - utilization over the L
     - func setup, slow (flow, ns)
   * - R28
     - none (RTL of ``f2945f9``)
     - 2,056,418
     - 52.53%
     - +0.272
   * - R29
     - the tick comparison into one flop at the capture edge, ``capture_advanced``, in place
       of a 24-bit copy of the previous tick (commit ``4c14657``)
     - 2,054,024
     - 52.52%
     - +0.473
   * - R30
     - synthesis goal ``area`` (not committed)
     - 2,054,024
     - 52.52%, the same netlist: the balanced build stood
     - +0.473
   * - R31
     - synthesis at high effort (commit ``b984f59``)
     - 2,036,798
     - 52.25%
     - +0.530

R29's change holds the same comparison, made when the new tick is captured. The
``capture_advanced`` flop falls under the configuration's qualified crossing into
``u_dsp_timebase.capture_*``. On its RTL ``signoff run --only mutants`` proved survivor 0
equivalent and passed both draws (26 of 30, 18 of 20). R31's synthesis builds at high and at
medium effort and keeps the better. Its netlist has 74,313 cells where R29's had 76,483, and the
same flow lays it out with the better slack.

R31: the whole run
------------------

R31 was built with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the main build at commit
``b984f59``. Global route ended with no overflow, and the detailed router with no violation.
Final DEF ``39a455e7...``, routed netlist ``45760f28...``. The whole run passed:

::

    PASS  mutants      2 of 2 items passed, 1513 s
    PASS  faults       12 of 12 items passed, 344 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sirtaki_duc: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - R25
     - R28
     - R31
   * - setup, func, slow / typical / fast (ns)
     - +0.685 / +2.204 / +2.933
     - +0.654 (slow)
     - +0.615 / +2.305 / +2.964
   * - hold, func, slow / typical / fast (ns)
     - +0.293 / +0.177 / +0.090
     - not kept
     - +0.170 / +0.136 / +0.085
   * - shift, setup slow / hold fast (ns)
     - +1.325 / +0.090
     - not kept
     - +1.465 / +0.085
   * - capture, setup slow / hold fast (ns)
     - +20.972 / +0.0065
     - setup not kept / +0.034
     - +20.364 / +0.030
   * - utilization over the L (own check)
     - 52.42%
     - 52.53%
     - 52.25%
   * - power on the workload (mW)
     - 54.5
     - 54.1
     - 54.2
   * - synthesized cells (sign-off count)
     - 76,125
     - 76,433
     - 74,307
   * - coverage, lines / branches
     - not measured
     - not kept
     - 98.5% / 97.9%
   * - mutants, general / control
     - not judged
     - 25 of 30 / not kept
     - 26 of 30 / 18 of 20

R28's columns hold what its recorded figures and printed lines kept; its build was overwritten
by R29.

The worst func setup path is the carrier 1 sine SRAM read into ``sine_data[0]`` (6.942 ns of
data path, 6.785 ns of it the SRAM), and the worst hold path in every mode is a one-stage path
into ``u_time_snapshot.fab_time`` (``runs/worst_paths_second_repairs.txt``). The capture
repairs added 1,371 delay cells and 339 repair buffers. Of the delay cells, 67 sit at the data
pins of the carriers' ``sample_staged`` and ``history`` registers and 5 at the first stage of
the bridges' far clear synchronizers, the two accepted exceptions (specification, Crossings);
setup through any delay cell keeps +2.311 ns in ``func`` at the slow corner by the flow's own
timing. R25's layout had 2 cells at those synchronizers as well, which its record did not name.
The own checks of this layout ran in R32 (``r32_second_repairs_signoff.rst``).
