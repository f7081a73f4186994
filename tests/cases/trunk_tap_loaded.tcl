# Bad case for the trunk report: the S2 tap is 200 ps slower.
set_annotated_delay -cell -rise -from [get_pins clock_tap_s2/A] -to [get_pins clock_tap_s2/Y] 200.0
