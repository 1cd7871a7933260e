Run 9: clock-tree fanout and global-route layer settings
========================================================

This run used the placement of run 3, the netlist from before the per-bank read path. The clock tree split 16 gated
clock nets to the fanout of 8. Global route then used layer adjustments of 0.3 on Metal2, 0.1 on Metal3 and none
above. With the kit notes' 0.65 / 0.5 / 0.15 it had left 1,030 overflowing cells, and with 0.4 / 0.2 / 0 it left 109.
With the new settings it routed with no overflow and no antenna violation. After repair at global route, pix_clk setup
WNS is +0.040 ns and hold +0.038 ns, and fab_clk is +0.224 / +0.107 ns. The pixel registers' skew is 0.55 ns.

A detailed route of an earlier tree from this chain reached 30 violations at iteration 14, from 26,767 at iteration 0.
Most were Metal4 and Metal5 shorts to the supply around the macro straps. That route was not finished. The settings
have not been rerun on the current netlist.
