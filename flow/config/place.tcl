# Placement settings

# Global placement density
set place_density 0.62

# Placement repair
set setup_margin 0.0
set max_buffer_percent 20
