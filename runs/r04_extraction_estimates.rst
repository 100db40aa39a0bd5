r04: tree on extraction estimates (failed)
==========================================

To remove the gap between estimated and extracted clock leaves seen in r03,
the tree and routing stages estimated wires from the slow corner's extraction
rules. The tree came out with 129 ps of skew in place of 83 ps. The detailed
route then did not close::

    [WARNING DRT-9910] 2 violations are left after 6 rounds; this call does not close the route.
    violation type: Short  srcs: net:clknet_leaf_98_clk net:net21981
      bbox = (2198.3200, 679.1500) - (2198.6200, 681.3100) on Layer met4

Both shorts lie at the south-west corner of bank 3's north macro, at the
mouth of the east north gap, where r01 found the congestion peak. The repair
on routed wires stopped at its first extraction on the shorted nets, after
1,214 s. The estimate change was taken back.
