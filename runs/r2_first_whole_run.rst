R2: first routed layout and whole sign-off runs
===============================================

The flow took the placed design of R1 through the clock trees, global and detailed routing, fill
and the GDS merge (commit ``7c8eb92``), and the whole ``signoff run`` judged it twice: once with
the kit's main and extra DRC rules, and once with ``--record`` on the RTL and bench of commit
``fd9fc4b`` with the main rules only.

Results
-------

==============================  ====================  =====================
Figure                          first whole run        recorded run
==============================  ====================  =====================
Setup, func slow                +0.747 ns              +0.755 ns
Hold, func fast                 +0.069 ns              +0.028 ns
Setup / hold, shift             not recorded           +1.878 / +0.094 ns
Clock skew, insertion           0.06 ns, 1.36 ns       0.078 ns, 1.32 ns
Global route overflow           0                      0
Router violations               0                      0
DRC                             pass (main and extra)  pass (main rules)
LVS                             pass                   pass
Static IR drop                  not recorded           0.078% (0.94 mV)
Power on the workload           not recorded           87.9 mW
Synthesized cells               82,242                 82,589
==============================  ====================  =====================

Failing checks of the recorded run
----------------------------------

::

  fail unlisted/func: 12242 crossings with no [[crossing]] entry
  fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
  fail all: 83.333 % (at least 85), 25 of 30 caught

Diagnosis and follow-up
-----------------------

Every check of the layout itself passed. The three failures concern the design's description
and its tests: no crossing scheme had been written, the AHB burst and protection inputs, which
the register slave does not need, had no written reason, and the bench left five mutants of
the general draw alive. They were listed as open items and closed in R3.
