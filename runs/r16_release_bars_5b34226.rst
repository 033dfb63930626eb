r16: sign-off with the release bars at 5b34226
==============================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 5b34226,
with an empty build folder, rebuilt synthesis and the flow to GDS, ran the
whole sign-off with the release bars and then the project's own checks, in
53.0 minutes. The commit holds the testbench, the decode wait proof and the
documents of run r15 on the frozen RTL. Its ``final.def`` is byte for byte
that of release 1.0 (r10)::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS qrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed

Every figure equals r10's: setup +32.7 ps (func, SS), hold +6.7 ps (FF),
IR drop 2.20%, power 81.5 mW (macros 71.9 mW), 53,881 cells and
8,419.5 um2, 0 router violations and DRC markers, 424.2 Mpps, 99.73% of the
lines and 99.47% of the branches, 28 of 30 mutants and 20 of 20 control
mutants. The testbench runs took 5.6 s of simulation. The own clock tree
check read the run's own extraction and gave 54.9, 37.5 and 29.3 ps of skew
at SS, TT and FF, as in r09.

The release is not this commit. The testbench's bracket of a command was
narrowed after it to the interface's least delay, and release 1.0.1 is the
run of that commit (r17).
