Idle power from gate-level activity
===================================

The idle power ratio compares the standard-cell power of the ``idle`` and
``workload`` tests at the typical corner, with the layout's extracted
parasitics, and may be 15% at most. Until now the activity came from the RTL
bench: registers, ports and named cells took their RTL values and the timer
propagated them through the logic. It now comes from a gate-level simulation
of the final netlist, so that every net switches as the netlist does.

Method
------

Each test runs twice on ``build/flow/final/iau.v`` with the kit's cell
models (``verilog/stdcell`` of the platform, with a copy of each file renamed
for the low-threshold cells), the two SRAM models the RTL benches use, and
the bench in place of the RTL top. The bench holds ``scan_en``,
``test_mode`` and ``scan_in`` at 0. Specify blocks are off, and registers
start unknown until a reset or a load sets them.

1. The first run gives the verdict (``BENCH PASS``) and the window
   (``idle_start_ns`` and ``idle_end_ns``, or ``steady_start_ns`` and
   ``steady_end_ns``).
2. The second run counts, for every net of the netlist, the time at 0, at 1
   and unknown and the number of 0-1 transitions, from the window's start.
   ``flow/power_activity.sv`` ends the run at the window's end. Changes that
   settle within one time step are not counted.
3. ``flow/power_activity.py pins`` checks that the counts cover the window
   exactly, that ``clk`` and ``ring_clk`` run at their periods and that no
   net on a clock pin is unknown, and then gives every pin of the netlist
   its net's counts (734,554 pins).
4. ``flow/power_ratio.tcl`` reads the final DEF, the nominal SPEF and the TT
   libraries, reads both activity files, fails unless each gives every
   signal pin of the layout its own activity, and reports power. On the
   clock tree ahead of the clock gates the timer keeps the clock's own
   activity, which the simulation matches.

Standard-cell power is the total less the timer's macro group, as before.
That group holds the 24 SRAMs' internal and leakage power and the switching
of the nets they drive. The library of the 64 x 256 SRAM charges every clock
edge whether or not the macro is selected, and those 16 macros are clocked
in every idle cycle (2.99 mW each, 47.8 of the idle 50.9 mW), so macro power
says little about idle and stays out of the ratio. The SRAM input pins load standard-cell drivers and stay in it.

The simulator's options are in the ``netlist_sim`` function of
``tools/tools.mk``.

Commands
--------

Run 5's files were read in place, and everything else was written to a
build folder outside the tree (``$BUILD``)::

  make FLOW_THREADS=4 POWER_DIR=$BUILD/power FLOW_DIR=$BUILD/flow FLOW_BUILD=$BUILD/flow \
    POWER_LAYOUT=build/flow/final/iau.def POWER_SPEF=build/flow/final/iau_nom.spef \
    POWER_NETLIST=build/flow/final/iau.v power-ratio-fails

Both targets took 2 min 32 s at 4 threads from an empty folder: about 55 s
of simulation, 35 s to write the three pin files and 45 s in the timer for
the two reports. With the simulations up to date they took 1 min 28 s.

Windows
-------

======== ======================= ====== =========================================
test     window                  cycles net transitions in the window
======== ======================= ====== =========================================
idle     293.4 to 2993.4 ns      3,000  2,408,024
workload 756.0 to 1677.6 ns      1,024  23,345,747
======== ======================= ====== =========================================

Both gate-level runs print the same windows as the RTL runs, and both pass.

Results
-------

Run 5's layout, TT, parasitics from ``iau_nom.spef``::

  test           pins    total_mw    macro_mw    cells_mw    clock_mw  leakage_mw
  idle         734554     57.6876     50.9158      6.7718      3.7562      0.1039
  workload     734554    141.5460     75.8502     65.6958     13.3251      0.1081
  PASS idle standard-cell power 6.772 mW is 10.31% of the workload's 65.696 mW, limit 15%

================================== ========= ============= ==========
method                             idle mW   workload mW   ratio
================================== ========= ============= ==========
RTL activity mapped and propagated 6.979     79.206        8.81%
gate-level activity                6.772     65.696        10.31%
================================== ========= ============= ==========

The mapped figures were run again with the old scripts before the change
and match run 5's record. The two methods differ by 3% on idle, where almost
all power is in the clock tree and the registers, but the mapped method puts
workload power 21% higher. Most of the gap is combinational logic (44.3
against 32.1 mW), whose activity the timer estimates from the registers'
without knowing how their bits are correlated. So the mapped method reads the ratio
1.5 points low, and it was removed from the judged path. The hand-run
gate-level figure of 11.2% in ``full_pass_first.rst`` was not kept, and its
settings are not known, so it cannot be compared with this one.

The broken copy holds the 61 clock gates of the RTL open in the idle
activity. Each gate's enable net is held at 1, and its gated clock and the
buffers and inverters of the tree below it (1,499 nets in all) follow the
gate's clock pin. It fails as it must.

=================================== ========== =========================
idle activity                       idle mW    result
=================================== ========== =========================
gate-level                          6.772      PASS, 10.31%
gate-level, RTL gates held open     45.877     FAIL, 69.83%
mapped, RTL gates held open (old)   47.109     FAIL, 59.48%
=================================== ========== =========================

The scripts were also given wrong inputs once, outside make, and each stopped with an
error: counts over the whole run instead of the window, a leaf clock net
made unknown, a log without ``BENCH PASS``, and a pin file without the five
pins of one register.

Cross-checks
------------

These ran once in the build folder and are not part of the flow. Both ended
the second run at the window's end by the simulator's time limit.

========================================== ========= ============= ==========
variant                                    idle mW   workload mW   ratio
========================================== ========= ============= ==========
registers start unknown, as in the flow    6.772     65.704        10.31%
registers start at random values           6.835     65.802        10.39%
SRAM outputs hold between reads            6.772     65.856        10.28%
========================================== ========= ============= ==========

With random start values the idle run has exactly the same transitions, so
no register that stays unknown in the flow toggles in idle. The 0.06 mW comes
from the duty of the quiet nets. Both SRAM models make their outputs unknown
when not read, which hides some transitions of those 2,230 nets in the
workload window. Holding the outputs moves the ratio by 0.03 points.

What is unchecked
-----------------

- Glitches: the simulation has no delays, and neither test counts glitch
  power.
- Nets that stay unknown through the window (132,949 in idle, 25,481 in the
  workload) count as quiet with duty 0, and those unknown in part lose the
  transitions through the unknown value.
- A clock edge that falls exactly at the window's end is not counted (5,999
  of 6,000 ``clk`` edges in idle).
- Only the TT corner with nominal parasitics, one seed and one idle and one
  workload pattern.
