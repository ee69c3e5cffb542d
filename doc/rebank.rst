.. _rebank:

=============
Buffer rebank
=============

Each lane has two 32-line delay buffers, one for the test stream and one for the
reference stream, of 32 lines x 32 words x 64 bits. Each was planned on a single
1024 x 64 single-port macro. The current SRAM release withdraws that macro, and
the technology set-up of the build removes it from the kit's lists, so any
reference to it fails synthesis. A project check also fails if any netlist or
database at either level names it.

Each buffer now uses two ``dpc_sram_512x64`` banks. Even buffer lines go to bank
0 and odd lines to bank 1:

============  ==================  ============================
Buffer line   Bank                Address
============  ==================  ============================
l             l[0]                {l[4:1], word[4:0]}
============  ==================  ============================

For example, word 5 of buffer line 13 is at address {6, 5} = 197 of bank 1.
A row of the swath goes to buffer line (base + row) mod 32, so consecutive rows
alternate between the banks.

Both banks of a buffer follow one 4-cycle schedule, locked to the line slot,
with at most one access for each bank in each phase. The interpolator reads
four consecutive rows, two in phase 1 and two in phase 2, and any two
consecutive rows sit in different banks, so each pair is one read per bank in
the same cycle. The write in phase 0 uses the bank of the row written. The patch
reads and the seam pre-read in phase 3 take one row from each bank. No access
waits for another, for any shift.

The latency is unchanged. The difference leaves the lane 16 x L + 11 cycles
after its test beat entered, and the top 16 x L + 12 cycles after, which the
testbench checks to the cycle.

The rebank costs a 2:1 bank select on every read. DOUT goes through that select
straight into a capture register placed in the channel between the two banks,
and the timing budget of that path is derived in the specification's SRAM
timing budget section. The four strips of a lane form a 2 x 2 block with the
banks of each buffer facing each other across that channel, bit for bit. The
design has 16 macros of 512 x 64 in the lanes and one 512 x 64 and one 256 x 32
in the top, 18 in all.
