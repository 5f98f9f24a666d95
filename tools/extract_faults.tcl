# Final report hook for laypnr: each pad's outside net joins its port only through the pad
# pin's own shape, which laypnr's extractor reads as an open and then keeps no parasitics at
# all (RCX-0577); -allow_connection_faults keeps those of every other net
rename extract_parasitics laypnr_extract_parasitics
proc extract_parasitics {args} {
  laypnr_extract_parasitics -allow_connection_faults {*}$args
}
