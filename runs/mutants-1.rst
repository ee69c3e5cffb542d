Mutants and coverage of the bench
=================================

The first mutant run on the passing bench (``signoff run signoff/dpc_top.toml
--only mutants``, 6 jobs) caught 25 of 30 mutants over all modules (83.3%, the
bar is 85%) and 13 of 20 in control logic (65%, the bar is 70%)::

  fail all: 83.333 % (at least 85), 25 of 30 caught
  fail control: 65 % (at least 70), 13 of 20 caught

Each survivor was traced to the behaviour at the ports that it changes, and the
bench got a test for it. Two runs were added: ``test=init`` puts every bit of
INIT_SHIFT x and y at 0 and at 1 around LINE_PERIOD and threshold writes, and
``test=cutter`` opens windows on lines t, t+1 and t+6 in every lane so that each
window-table entry and bank phase is used, runs a 10-line swath, and holds
windows behind a full descriptor queue. The estimator run got a saturating swath
at L = 256, where both shift-table entries are pending at once.

========== ================ ===============
draw       before           after
========== ================ ===============
all        25 of 30         28 of 30
control    13 of 20         17 of 20
========== ================ ===============

Coverage after the change (``--only bench,coverage``): 100% of lines (1,820 of
1,820) and 99.4% of branches (687 of 691). The four branches left are the lane's
own floor on LINE_PERIOD (the top already stores 128 for lower values), scan_mode
in the reset synchronizer, and BREADY and RREADY low in the AXI target, which the
bench's master always holds high.

Five mutants still survive. Three change nothing observable: the register
block's ``lost`` flag needs a one-cycle reset gap that the synchronizer never
gives, the shift table's tag lands one cycle late but is read at least 60 cycles
after it is written, and the cutter's assumed last row is always N-1 where the
swath end is first known. Two are not reachable from the ports in a short run: a
word-pending flag of the input stage that matters only at L = 1 mod 4 when a
window's first unread reference word is word 31 of the oldest row, and a cfg
reset synchronizer stage, whose early release only loses metastability margin.
