Clock tree
==========

The core_clk tree feeds 5,035 registers behind 43 clock gates, four free
synchronizer stages and the 20 clock pins of the ten SRAMs. We built it with
the stock tree builder (``clock_tree_synthesis -sink_clustering_enable``) and
then changed it in three places. All figures below are at ss_100C_1v60 with
parasitics estimated from placement and without the SDC derates, measured by
``scripts/clock_skew.tcl``. The trials ran on the placement of d51016a (chains
not yet stitched) with the working copy of ``flow/cts.tcl`` that became
500fe4b.

SRAM branches
-------------

The first tree gave the SRAM clock pins a tree of their own, balanced against
the gates' insertion delay, and clocked the registers from 3.74 ns to 5.26 ns
(1.53 ns of skew). The latency was high because the tree builder padded the
free synchronizer branch with 75 delay buffers to match the deepest gated
branch.

We now take the SRAM clock pins off the net before the tree is built. After it,
each SRAM port gets a ``clkbuf_16`` of its own, fed from the net one level
above the leaf that clocks most of its capture registers, and the buffer drives
the port's clock pin and every capture register of that port (DR-3). A port
whose read data is unused (port 0 of the heap banks) shares its macro's read
port leaf. With the leaf fed from the capture registers' leaf net itself, the
SRAM branches arrived 0.7 ns after the median register, and one level up they
arrive within 0.45 ns.

Gated branches
--------------

The front-end gate's branch came out a nanosecond ahead of the heap's, with the
ingress registers that time the spike ports on it, which would break the
sign-off rule that port registers lie within 500 ps of the mean arrival. Each
gated branch whose registers arrive on average more than 0.1 ns before the
median now gets ``clkbuf_2`` cells ahead of its gate, one per round. The
arrivals must be read on legal placement: before legalization the register
port's branch read 3.78 ns on average, and after it 3.50 ns.

Non-default rules
-----------------

With the tree builder's default non-default rule on the root nets, global
routing stayed in overflow through two rounds of 50 extra iterations. Without
it (``-apply_ndr none``), the same database routed globally with no overflow
in 1 min 39 s, at 18% usage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest register
     - Latest sink
     - Skew, slow
     - Skew, fast
     - Port registers off the mean
   * - stock
     - 3.74 ns
     - 5.27 ns
     - 1.53 ns
     - 0.59 ns
     - 1.09 ns
   * - with gated-branch buffers
     - 4.73 ns
     - 5.92 ns
     - 1.19 ns
     - not run
     - 0.12 ns
   * - SRAM pins on the register tree
     - 3.30 ns
     - 4.03 ns
     - 0.73 ns
     - 0.34 ns
     - 0.19 ns

In each row the capture registers are clocked at most 0.001 ns after their
SRAM port's clock pin at both corners, against the 0.1 ns limit of the skew
script. The last row misses the 0.7 ns skew target by 0.03 ns at the slow
corner. Its earliest registers are the register port's read-data registers,
whose gated branch still read within 0.1 ns of the median before
legalization, which is why the balancing step now runs after it.

The checks in ``flow/cts.tcl`` also confirm that all 5,031 gated core_clk
registers sit behind exactly one clock gate and that only the four
synchronizer stages run free (DR-9).

Later changes, measured the same way on the clean-checkout placement of
717f2f5: each SRAM port's read-pending register joined its macro leaf, which
took the slow-corner skew from 0.717 ns to 0.650 ns (f2f9e3c), and the clock
pin buffers went in after the tree (11c54c0), which kept 0.650 ns at ss and
0.326 ns at ff. On the extracted layout of the first full sign-off run the
skew was 1.240 ns at ss and 0.529 ns at ff (runs/signoff.rst), with the
latest sink on a heap leaf that stands far from its registers.
