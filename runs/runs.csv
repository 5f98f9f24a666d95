run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flow-01,51120c5,global placement,-8.274,-7522.208,-0.418,0.0997,,717842,first full RTL; place stops on 3 unconstrained endpoints; figures before buffering
synth-slots,36d8307,synthesis,,,,,,,MISS_SLOTS 2 to 6: 27761 31716 34616 38734 41926 cells without buffers; 3 chosen
