Own checks on the first final databases
=======================================

``make own-checks`` on the partition's ``7_eco`` (clean run of 0d58349) and the top's ``6_final``
(commit fa1a048), reading both levels' SPEF from their sign-off runs. The ``.txt`` files here are
the reports that the checks wrote; ``verdicts.txt`` is their PASS and FAIL lines.

- flat timing: FAIL. Func at the slow corner: dclk -0.147 ns (1 endpoint), dclk2 -1.004 ns (60),
  dclk4 -0.360 ns (5); func at fast passes; shift misses at both corners.
- crossing report: FAIL, 65 negative slacks over 930 crossing endpoints, all dclk to dclk2
  ``dec_data`` setup at the slow corner (worst -1.004 ns).
- clock check: FAIL at slow, 3 figures over their limit. Insertion delay is 3.05 to 3.96 ns (limit
  5.1 ns), met; skew within dclk 1.147 ns and within dclk4 0.689 ns for setup, and the dclk4 to dclk
  pair -0.293 ns, against 0.8 ns. Fast passes.
- floorplan figures: PASS (utilization 52.25%, channels 40 um, IR sum 1.440% of 3%).
- scan shift: PASS, 2 chains of the partition and 10 of the top.
- four-state: PASS.
