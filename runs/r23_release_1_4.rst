R23: release 1.4 candidate from a fresh clone
=============================================

A fresh clone of commit ``f4358e1`` beside the locked limits, with an empty build folder, ran
``make signoff THREADS=8``. It exited 0 after 4,764 s. The DEF (digest ``f9b5aa0f…``) and the
routed netlist equal run R22's byte for byte.

- The whole sign-off run ended in SIGNOFF PASS with 31 checks: lock compared, record 19 of 19
  against the figures of R22, faults 12 of 12, goals 4 of 4.
- Every own check passed: floorplan and final floorplan (utilization 52.49%), clocks, resets,
  views and capture views read back, abstract, scan shift 8 of 8, reset simulation 14 of 14,
  clock stops 6 of 6, ``step_count``, rate loop, step clamp and closed-loop streams,
  gate-equivalence, enable duty and gating report, ``scan_en`` at both corners, and the capture
  simulation, 14 of 14 captures (pins aligned and each clock 0.3 ns early and late, slow and
  fast) with no mismatch. The capture simulation's annotation check did not run, which its
  report did not show (found and fixed before run R24, whose record gives the cause).

Not run: ``signoff run signoff/sirtaki_duc.toml --release`` on this build, so release 1.4 is not
declared. Commits after ``f4358e1`` change only comments of the shift constraints, records and
documents.
