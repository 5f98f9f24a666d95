run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
flow-01,51120c5,global placement,-8.274,-7522.208,-0.418,0.0997,,717842,first full RTL; place stops on 3 unconstrained endpoints; figures before buffering
synth-slots,36d8307,synthesis,,,,,,,MISS_SLOTS 2 to 6: 27761 31716 34616 38734 41926 cells without buffers; 3 chosen
flow-02,c360568,detailed placement,-7.308,-4213.092,-2.485,0.0985,,746027,6c551f1 RTL; buffering and detailed placement without setup repair; place-timing fails in every mode (shift -2.883)
flow-03,c360568,detailed placement,-0.092,-0.442,-2.557,0.0985,,739733,setup repair in func bist shift at placement; place-timing passes (shift -0.075); hold is on flash_dq before the tree
flow-04,d5b3cd7,detailed routing,0.143,0.000,-3.418,0,0,797645,6c551f1 RTL; own core clock trunk and balance (2.778 ns insertion 0.591 ns skew routed); east corridor; extracted at nominal RC; hold fails on flash_dq against flash_sck
flow-05,579326a,GDS,0.031,0.000,-3.042,0,0,721966,sign-off slack: setup -0.143 (one bank read) and flash_dq output hold -2.777; clock 2.631 ns insertion 0.538 ns skew; seal ring and metal fill in the GDS
scan-01,9b487af,detailed placement,0.054,0.000,-2.552,,,675321,579326a RTL; chains by clock domain (6 x 884-885 core_clk, 331 host_clk, 149 flash_dqs); scan data false path gone; early constrained sdc exceptions pass; shift -0.089
flow-06,97808ae,detailed routing,-0.326,-0.667,0.014,0,0,712477,f71dea5 RTL; SRAM delay cells at their clock pins and 0.1-0.4 ns ahead (insertion 2.719 skew 0.497); bank 3 read runs round its macro; placement func +0.064 with the falling-edge pad offset; max RC from here on
flow-07,9be40f1,GDS,0.081,0.000,0.219,0,0,719179,read registers beside their SRAMs; ECO stage (514 hold buffers; fast hold -0.050 to +0.143); sign-off slack 63 of 63 (setup 0.039 hold 0.118); clocks port skew and sdc pin budgets fail
flow-08,9be40f1,GDS,-0.005,-0.005,0.112,0,0,729779,port budgets from the clock's edge at its pad (sdc); 2004 hold buffers in all; ECO hold repair leaves host_addr[6] at -0.005 (slow max RC); fast hold 0.142; shift 0.283
flow-09,6ed35fe,GDS,0.019,0.000,0.137,0,0,730742,two ECO rounds; sign-off slack 63 of 63 (setup 0.030 hold 0.001 shift fast) sdc constrained exceptions pass; clocks port skew fails (flash_dqs 1.118 shift 2.396); electrical open on flash_dq pads
signoff-01,6ed35fe,sign-off,0.030,0.000,0.001,0,,730742,whole sign-off on flow-09: slack lvs ir power coverage mutants equiv rtl pass; clocks port skew, electrical flash_dq load, routing at the ports, drc fill density, crossings host_addr, gatesim from ones fail or open
flow-10,2a4ad72,GDS,0.049,0.000,0.129,0,0,718729,port pins on Metal5 (routing passes); strobe rising-edge capture registers delayed (flash_dqs port skew 0.163); test clock muxes at the core pad (shift port skew 0.897); sign-off slack clocks routing pass (flow_f); flash_dq load open
flow-11,f5b7192,GDS,0.051,0.000,0.134,0,0,715690,frozen RTL 9705b7e; flash clock divider and buf_8 at its pad (flash_dq output hold -0.080 to +1.152); shift strobe delay in finer steps (shift setup -0.088 to +0.051; shift port skew 1.062 of 1.2)
signoff-02,a68bdcb,sign-off,0.051,0.000,0.134,0,0,715690,make signoff from an empty build on the frozen RTL: 27 passed; drc (fill density) and record pass but fail on their stale pending rows; electrical flash_dq load open; own checks pass (IR x1.25 0.476% current density 37.3%)
signoff-03,581aae2,sign-off,0.051,0.000,0.134,0,0,715690,signoff-02's build with the stale pending rows removed: SIGNOFF OPEN, 29 passed, electrical flash_dq load open
flow-12,70c6985,GDS,-0.137,,0.120,0,0,,flash clock register by its logic (placed shift -0.079 passes) but routed flash_dq output setup -0.063 and shift -0.137 (sign-off slack only); backed out in 993b386, placed miss listed
flow-13,29eb75e~,GDS,,,,0,,,drivers beside the output pads free to move: west drivers moved up to 609 um and hold cells went between driver and pad (pad input 0.405 ns against 0.25); not timed by sign-off
flow-14,29eb75e,GDS,0.103,0.000,0.123,0,,715866,fixed pad drivers with kept short nets (pad input 0.124 ns); flash clock register by its logic (placed shift -0.058); flash_dq 9.5 pF (electrical pass); sign-off slack clocks electrical only; fill estimate func +0.151 to +0.079 shift +0.060 to +0.107
signoff-04,ebd0e20,sign-off,0.103,0.000,0.123,0,0,715986,make signoff from an empty build: SIGNOFF PASS 28 passed (lock N/A in the clone); own checks pass (IR x1.25 0.508% current density 48.1% insertion 2.563 skew 0.583 pad inputs 0.124)
release-1.0,ebd0e20,release,0.103,0.000,0.123,0,0,715986,signoff run --release on signoff-04's build: SIGNOFF PASS 30 passed (lock and record compared)
flow-15,8f3dc83,GDS,0.083,0.000,0.128,0,,,LEF cut resistances in every stage; core clock balanced again on global routes (101 leaf drivers resized; SRAM window 0.05 to 0.25 ns); strobe shift capture 1.55 ns late: skew 0.583 to 0.253 insertion 2.871; sign-off slack clocks electrical only (func +0.239 shift +0.083); first layout flow_r missed shift by 0.121
signoff-05,d2fd44b,sign-off,0.083,0.000,0.128,0,0,721917,make signoff from an empty build: SIGNOFF PASS 29 passed (lock compared); storm configuration power and ir pass; own checks pass (IR x1.25 BIST 0.632% storm 0.505%; current density 57.9%; insertion 2.871 skew 0.253; pad inputs 0.107)
release-1.1,d2fd44b,release,0.083,0.000,0.128,0,0,721917,signoff run --release on signoff-05's build: SIGNOFF PASS 30 passed (lock and record compared)
flow-16,d38c98c,GDS,-0.096,-8.248,0.145,0,,,133 MHz grade baseline (release 1.1 flow at 7.5 ns): only the data banks' reads miss (168 endpoints; SRAM access and clock); own func -0.095 TNS -8.298; insertion 3.075 skew 0.209; sign-off slack clocks electrical only
flow-17,d38c98c,GDS,0.081,0.000,0.145,0,,,133 MHz grade with the SRAM clock pins 0.30 to 0.45 ns ahead of the latest register: sign-off func +0.120 (token aligner) shift +0.081; insertion 3.093 skew 0.381; sign-off slack clocks electrical only
flow-18,ce268e1,GDS,0.004,0.000,0.147,0,,,port nets extracted as sign-off sees them; core reset tree (recovery func 1.17 to 2.12 routed at 8.51); SRAM pins also 0.15 ns before their own read registers; clock fanout twin; ECO trims flash_dq hold chains; strobe shift capture 1.30 ns late; figures of layout g133d at 7.5 ns (own func +0.120; sign-off shift port skew 1.233 before the last change)
signoff-06,09fda28,sign-off,0.058,0.000,0.132,0,0,723338,117.5 MHz: make signoff on the build of c1dc11c (every stage current) after the first attempt was killed for memory: SIGNOFF PASS 29 passed; storm power and ir pass; own checks pass (IR x1.25 BIST 0.634% storm 0.513%; current density 56.3%; insertion 2.701 skew 0.462; pad inputs 0.104)
signoff-07,c1dc11c,sign-off,0.065,0.000,0.143,0,0,726547,133 MHz: make signoff GRADE=133 from an empty build: SIGNOFF PASS 29 passed; storm power and ir pass; own checks pass but the SPEF view's read-back, passed at 53acc3a (IR x1.25 BIST 0.725% storm 0.573%; current density 60.0%; insertion 2.486 skew 0.470; pad inputs 0.095)
release-1.2,53acc3a,release,0.058,0.000,0.132,0,0,723338,signoff run --release on signoff-06's build (117.5 MHz): SIGNOFF PASS 30 passed (lock and record compared)
release-1.2-133,53acc3a,release,0.065,0.000,0.143,0,0,726547,signoff run --release on signoff-07's build (133 MHz): SIGNOFF PASS 30 passed (lock and record compared)
flow-19,bd9faad,fill estimate,0.121,0.000,0.142,0,,,metal fill diagnosis on release 1.2 layouts: grounded fill cost the token aligner up to 0.43 ns at 7.5 ns (own 0.45 um fill beside single-strength gates' long Metal4/Metal5 nets); fill kept 2 um beside and 1 um above/below nets of setup paths under 0.6 ns: 7.5 ns func with fill -0.267 to +0.121 shift +0.228 fast hold 0.142; 8.51 ns func +0.299 shift +0.183 fast hold 0.121
signoff-08,9e64d8f,sign-off,0.058,0.000,0.132,0,0,723338,117.5 MHz: make signoff SIGNOFF_FLAGS=--record from an empty build: SIGNOFF PASS 29 passed; storm power and ir pass; own checks pass (with fill slow func +0.299 shift +0.183 hold 0.393 fast hold 0.121; IR x1.25 BIST 0.634%; current density 56.3%; insertion 2.701 skew 0.462)
signoff-09,9e64d8f,sign-off,0.060,0.000,0.147,0,0,727139,133 MHz: make signoff GRADE=133 SIGNOFF_FLAGS=--record from an empty build after signoff-08 under the lock: SIGNOFF PASS 29 passed; storm power and ir pass; own checks pass (with fill slow func +0.147 shift +0.197 hold 0.409 fast hold 0.151; IR x1.25 BIST 0.719%; current density 63.0%; insertion 2.483 skew 0.483)
release-1.3,9e64d8f,release,0.058,0.000,0.132,0,0,723338,signoff run --release on signoff-08's build (117.5 MHz): SIGNOFF PASS 30 passed (lock and record compared)
release-1.3-133,9e64d8f,release,0.060,0.000,0.147,0,0,727139,signoff run --release on signoff-09's build (133 MHz): SIGNOFF PASS 30 passed (lock and record compared)
flow-20,6f91b5a,route,0.022,0.000,0.392,0,,,117.5 MHz with spares (35 groups 1015 cells after detailed placement) and the flash output registers at their pads: own func +0.179 shift +0.022; insertion 2.827 skew 0.423; spares after global placement had given func -1.029 (flash_dq_oe port path) and skew 0.634
flow-20-133,6f91b5a,route,0.007,0.000,0.402,0,,,133 MHz with spares and the flash output registers at their pads: own func +0.126 shift +0.007; insertion 2.873 skew 0.516; spares after global placement had given func -0.350 (token aligner)
eco1-01,6f91b5a,ECO route,-0.233,-0.233,0.392,0,,,ECO 1 at 8.51 ns: 58-cell patch mapped to 71 spare gates in 7 groups within 400 um; 155 nets rerouted on Metal2-Metal4; func -0.233 at remaining[10] against the command crossing's 8.0 ns bound; host_clk +0.30; first mix with nearest spares had -7.36 (estimate)
eco1-01-133,6f91b5a,ECO route,-2.577,,0.402,0,,,ECO 1 at 7.5 ns: func -2.577 at remaining[9] against the 7.0 ns crossing bound and -1.373 on host_clk; shift +0.008
signoff-10,6f91b5a,sign-off,0.017,0.000,0.144,0,0,735042,117.5 MHz base with spares: make signoff-revision FLOW_VARIANT=base SIGNOFF_FLAGS=--record: SIGNOFF PASS 29 passed (func +0.179 shift +0.017 fast hold 0.144 port skew 0.837 drop 0.52%); storm power and ir pass; own checks pass (with fill func +0.224 shift +0.126 fast hold 0.141) but views (SPEF read-back counted 875 spare outputs; passes after 312a108 on the same build)
eco1-02,682e6d1,ECO route,0.179,0.000,0.392,0,,,ECO 1 at 8.51 ns with spares traded for shorter wires (26.0 to 23.9 mm): own timing closed in every mode (crossing +0.44 host +0.89); with fill func -0.430; signoff --only frozen,equiv,structure,goals: frozen pass (0 cells added, 164 nets rerouted), equiv FAIL 5 registers (remaining[2,3,4,11,12]); gate BIST and four-state fail on the dictionary read; 7.5 ns func -0.568
signoff-11,624a95f,sign-off,-0.006,-0.006,0.143,0,0,738570,133 MHz base with spares: make signoff-revision GRADE=133 FLOW_VARIANT=base SIGNOFF_FLAGS=--record: SIGNOFF FAIL 27 passed; slack (shift -0.006 at flash_dq[7] falling-edge capture) and parasitics (tool: tie net spare_021_low2 read as open; LVS passes); stopped before the own checks
flow-21-133,e2d422b,route,0.080,0.000,0.319,0,,,133 MHz base with the strobe registers 1.40 ns late in shift: own func +0.162 shift +0.080; insertion 2.822 skew 0.483; signoff --only parasitics slack clocks electrical: slack electrical clocks pass (setup +0.071 hold 0.140); parasitics the same tool fault
eco1-03,c1a0737,ECO route,0.179,0.000,0.392,0,,,ECO 1 at 8.51 ns with word-wise vectors (patch proven EQUIVALENT in the flow): 73 patch gates and 4 fanout buffers on spares in 7 groups; 168 nets rerouted; own func +0.179 host_clk +0.739 shift +0.022 as on the base; b5aebcf's version passed equiv and frozen at sign-off but failed electrical (fanout 15 at base drivers)
eco1-03-133,c1a0737,ECO route,-1.525,,0.319,0,,,ECO 1 at 7.5 ns: third attempt (trades by the constraints' slack with fanout buffers) -1.525 on the command crossing; second (delay-model trades) -0.736 on host_clk; left open
signoff-12,a13617a,sign-off,0.017,0.000,0.147,0,0,735042,ECO 1 at 117.5 MHz: make signoff-revision FLOW_VARIANT=eco1 SIGNOFF_FLAGS=--record: SIGNOFF PASS cld_chip_eco1 30 passed; frozen 0 changes (0 cells added/removed/resized/moved; 177 nets rerouted of 200); equiv electrical slack drc lvs pass; own netlist checks pass; fill bound func -0.078
eco1-04,d777b83,ECO fill,0.179,0.000,0.392,0,,,ECO 1 at 8.51 ns with every patch net in the fill keep-out (360 nets): own timing with fill func +0.224 (was -0.078) shift +0.126 fast hold 0.147; remaining[3] +0.542 filled; Metal2-4 windows 27.2/26.8/30.2% at least
signoff-13,6ee4d9c,sign-off,0.017,0.000,0.144,0,0,735042,117.5 MHz base from one fresh clone: make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS cld_chip 29 passed (final DEF equal to signoff-10's; 19 figures unchanged); storm power and ir pass; every own check passes (with fill func +0.224 shift +0.126 fast hold 0.141)
signoff-14,6ee4d9c,sign-off,0.017,0.000,0.147,0,0,735042,ECO 1 at 117.5 MHz from the same make signoff: SIGNOFF PASS cld_chip_eco1 30 passed (frozen 0 changes; 0 cells added; 177 nets rerouted of 200); storm pass; own checks pass (with fill func +0.224 shift +0.126 fast hold 0.147) but views (SPEF read-back: 11 base drivers left without a load; fixed dd3dcc2) and check-cases (missing ECO placement; fixed 9b9b0b0)
release-1.4,6ee4d9c,sign-off,0.017,0.000,0.144,0,0,735042,signoff run signoff/cld_chip.toml --release on signoff-13's build: SIGNOFF PASS cld_chip 30 passed (lock 3 of 3; record 21 of 21)
release-1.4-eco1,6ee4d9c,sign-off,0.017,0.000,0.147,0,0,735042,signoff run signoff/cld_chip_eco1.toml --release on signoff-14's build: SIGNOFF PASS cld_chip_eco1 31 passed (lock frozen goals record pass)
eco2-01,0c81ee9,final,0.179,0.000,0.392,0,,735042,ECO 2 at 8.51 ns on ECO 1's routed database after two failed layout runs (a fourth loader state changed 245 to 475 miss-slot endpoints and stopped the patch computation; then the patch left out quiet_cycles and its proof failed); 9 registers named or found changed; 31 cells on 45 spare gates; 9 pins moved; proven equal; frozen Metal5 kept by rebuilding nets with Metal5 wires; own shift +0.022; insertion 2.828 skew 0.423
eco2-01-133,0c81ee9,fill,-1.567,,,0,,,ECO 2 at 7.5 ns: 31 cells on 45 spares; proven equal; own func -1.567 unfilled from u_dict_load.state[0] to the miss-slot buffers; ECO 1 at 7.5 ns misses by -1.547; fill keep-out 6899 nets leaves a Metal2 window at 24.5%; flow stops before the final DEF
signoff-15,1ba0fdf,sign-off,0.017,0.000,0.147,0,0,735042,ECO 2 at 117.5 MHz: make signoff-revision FLOW_VARIANT=eco2 SIGNOFF_FLAGS=--record: SIGNOFF PASS cld_chip_eco2 31 passed (frozen 12 of 12; 0 cells added; 128 nets rerouted; faults 1 of 1); storm pass; every own check passes (with fill func +0.224 shift +0.126 fast hold 0.147; BIST 87.6 mW; drop 0.651%)
release-1.4-eco2,1ba0fdf,sign-off,0.017,0.000,0.147,0,0,735042,signoff run signoff/cld_chip_eco2.toml --release on signoff-15's build: SIGNOFF PASS cld_chip_eco2 32 passed (lock 2 of 2; frozen 12 of 12; faults 1 of 1; record 21 of 21)
flow-21,39940c6,final,0.022,0.000,0.392,0,0,,117.5 MHz base with the core ring's TopMetal2 lines 5 um apart and TopMetal1 3 um: final DEF equal to b6a45da's outside SPECIALNETS; own TM2.bR deck 0 markers (b6a45da: 2); 5 um on both top metals had moved 39445 of 40439 instances in global placement; masks changed TopMetal1 TopVia2 TopMetal2
flow-21-133,39940c6,final,0.080,0.000,0.319,0,0,,133 MHz base with the same ring: own func +0.162 shift +0.080; own TM2.bR deck 0 markers; signoff --only parasitics (1.6d): spare_021_low2 still read as open
signoff-16,39940c6,sign-off,0.017,0.000,0.144,0,0,735042,117.5 MHz base in make signoff SIGNOFF_FLAGS=--release of all three revisions: SIGNOFF PASS cld_chip 30 passed (own/topmetal2 pass; record 21 of 21); storm pass; every own check passes (with fill func +0.224 shift +0.126 fast hold 0.141; BIST 87.6 mW; drop 0.651%)
signoff-17,39940c6,sign-off,0.017,0.000,0.147,0,0,735042,ECO 1 in the same run: SIGNOFF PASS cld_chip_eco1 31 passed (frozen 12 of 12); storm pass; every own check passes with the hand-off views and bad-input cases (with fill func +0.224 shift +0.126 fast hold 0.147; drop 0.651%)
signoff-18,39940c6,sign-off,0.017,0.000,0.147,0,0,735042,ECO 2 in the same run: SIGNOFF PASS cld_chip_eco2 32 passed (frozen 12 of 12; faults 1 of 1); storm pass; every own check passes (with fill func +0.224 shift +0.126 fast hold 0.147; drop 0.652%)
flow-21-drc,b6a45da,sign-off,,,,,2,735042,signoff run --only drc on b6a45da's 117.5 MHz base with the own TM2.bR deck of 27f74a1: FAIL own/topmetal2/TM2.bR 2 markers at (1369.92 341.60) and (1369.92 2395.12); the kit's main and extra rules pass
