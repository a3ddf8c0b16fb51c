s/timing_type : setup_rising;/timing_type : was_setup;/
s/timing_type : hold_rising;/timing_type : setup_rising;/
s/timing_type : was_setup;/timing_type : hold_rising;/
