# Scan data inputs while scan_en is held low

# With scan_en at 0 every flop takes its functional input, so a scan data pin captures nothing.
# The chains are stitched by location across the clock domains and are timed in shift alone.
set_false_path -to [get_pins */SCD]
