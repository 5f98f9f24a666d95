run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flow-01,51120c5,global placement,-8.274,-7522.208,-0.418,0.0997,,717842,first full RTL; place stops on 3 unconstrained endpoints; figures before buffering
