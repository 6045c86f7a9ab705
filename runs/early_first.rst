First early sign-off of the placed design
=========================================

What ran
--------

``signoff run signoff/iau.toml --early build/flow/place.def`` on the first
placement of the RTL, with both modes' constraints as they stood then. The
run took 18 minutes at 223,000 placed cells.

Failures
--------

======================= ================================================================
check                   failing item
======================= ================================================================
exceptions              the two ``set_case_analysis`` lines of func mode had no reason
                        (only the section label above them)
sdc, func               ``rst_n`` had an input delay of 450 ps, but no limit gives
                        ``rst_n`` an input budget
sdc, shift              1,059 ports of the east edge had a 2 fF load, and the shift
                        limits ask at least 3 fF on every port
======================= ================================================================

The placement check (taps by rows and cells) and the constrained check
passed. The false paths on the scan ports matched no path yet, because the
chains are not stitched, which an early run allows.

Diagnosis and fix
-----------------

- Every case analysis line now carries its own reason after it.
- ``rst_n`` enters a two-flop synchronizer and has no budget, so it is now
  bounded as an asynchronous input (``set_max_delay -ignore_clock_latency``
  of one core period from the port, with hold cut) instead of timed against
  ``clk``.
- The loads come from per-mode variables: func keeps 5 fF west, 2 fF east and
  3 fF elsewhere, and shift puts at least 3 fF on every port.

What is open
------------

- The check of the fixed constraints is in ``early_second.rst``.
