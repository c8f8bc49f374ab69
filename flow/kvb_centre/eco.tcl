# kvb_centre placement repair

# Repair slew, load and fanout
repair_design

# Repair setup
# Swap no pins, so that no cone of logic is rebuilt across registers, which
# sign-off pairs by name, and keep the port buffers.
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffer_removal
