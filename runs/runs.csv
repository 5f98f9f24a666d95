run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flow-01,51120c5,global placement,-8.274,-7522.208,-0.418,0.0997,,717842,first full RTL; place stops on 3 unconstrained endpoints; figures before buffering
synth-slots,36d8307,synthesis,,,,,,,MISS_SLOTS 2 to 6: 27761 31716 34616 38734 41926 cells without buffers; 3 chosen
flow-02,c360568,detailed placement,-7.308,-4213.092,-2.485,0.0985,,746027,6c551f1 RTL; buffering and detailed placement without setup repair; place-timing fails in every mode (shift -2.883)
flow-03,c360568,detailed placement,-0.092,-0.442,-2.557,0.0985,,739733,setup repair in func bist shift at placement; place-timing passes (shift -0.075); hold is on flash_dq before the tree
flow-04,d5b3cd7,detailed routing,0.143,0.000,-3.418,0,0,797645,6c551f1 RTL; own core clock trunk and balance (2.778 ns insertion 0.591 ns skew routed); east corridor; extracted at nominal RC; hold fails on flash_dq against flash_sck
flow-05,579326a,GDS,0.031,0.000,-3.042,0,0,721966,sign-off slack: setup -0.143 (one bank read) and flash_dq output hold -2.777; clock 2.631 ns insertion 0.538 ns skew; seal ring and metal fill in the GDS
scan-01,9b487af,detailed placement,0.054,0.000,-2.552,,,675321,579326a RTL; chains by clock domain (6 x 884-885 core_clk, 331 host_clk, 149 flash_dqs); scan data false path gone; early constrained sdc exceptions pass; shift -0.089
