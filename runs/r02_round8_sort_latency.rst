=====================================
r02: sort latency at round 8's start
=====================================

The latency testbench (tests/latency, two heads at a fabric latency of 200
cycles) measured the sort latency of every group against the bound of 20
cycles. 510 of 512 groups took 17 cycles. The second group of round 8 took
49 in both heads::

  sort latency: 17 to 49 cycles over 512 groups
  FIGURE sort_latency_cycles 49
  sort latency 49 exceeds 20 cycles

Round 8 has no index reads, so its first keys return about 200 cycles after
round 7's first survivor, while round 7's last merge is still streaming. That
merge holds two run registers until its last survivor leaves. Its survivors
feed the gather engine, which wrote both children of each into the two
representative-index buffers, and the key walker's reads of the same buffers
went first. The stream ran at about half rate (ready low in 48 of its first 96
cycles), so the second group of round 8 found no run register free.

Level 7 now keeps one entry a survivor, holding both tokens since they
follow from the chunk number, in the buffer of its rank's parity. A survivor's
write goes ahead of the walker but holds only one buffer, so the walker reads
the other one or waits a cycle, and the stream runs at one survivor a cycle.

===========================  ======  =====
figure (tests/latency)       before  after
===========================  ======  =====
sort latency, worst          49      17
respawn latency, worst       5       5
head time at 200 cycles      31,728  31,697
===========================  ======  =====

The gather engine's unit testbench checked the old layout of level 7 and
was changed to the new one. The top-level testbench was not rerun for this
record.
