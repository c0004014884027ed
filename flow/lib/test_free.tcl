# ============================================================================
# test_free.tcl - release scan_en and test_mode for repair
# ============================================================================

# Under case analysis the two nets count as constants, and repair leaves
# them unbuffered with thousands of loads. Freed here, they are buffered for
# slew and fanout like any other net.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
