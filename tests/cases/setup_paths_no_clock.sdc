# ---------------------------------------------------------------------------
# setup_paths_no_clock.sdc : constraints that time no path
# ---------------------------------------------------------------------------
# A bad input of scripts/setup_paths.tcl: the functional mode's case analysis
# without a clock, so that no setup path is timed and the report must fail
# rather than list no failing endpoint.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
