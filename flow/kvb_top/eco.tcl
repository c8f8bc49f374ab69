# kvb_top placement repair

# Repair slew, load and fanout
repair_design

# Repair setup
repair_timing -setup -repair_tns 100
