Second early sign-off of the placed design
==========================================

What ran
--------

``make early`` after the constraint fixes of ``early_first.rst``, on the
placement at ``ALU_LANES`` 8 with inferred clock gates (165,220 placed
cells). It took 18 minutes.

Result
------

========================= ======================= ======================
check                     first run               this run
========================= ======================= ======================
lock                      pass                    pass
placement (taps)          pass                    pass
exceptions                fail, 2 without reason  pass, 14 exceptions
constrained               pass                    pass
sdc                       fail, 2 items           pass, 21 items
verdict                   FAIL                    PARTIAL (best possible)
========================= ======================= ======================

Sign-off notes that ``rst_n`` is timed by its ``set_max_delay`` alone, with
no port budget, which is what the constraints intend. The two false paths on
the scan ports still match no path, and 28,915 scan inputs have no driver,
because the chains are not stitched yet.

What is open
------------

- The scan port exceptions can only be judged once the chains are stitched.
- Slack, clocks and electrical checks need a whole sign-off run on a routed
  layout.
