# ==============================================================================
# grt_estimate.tcl    laypnr hook before global routing: estimates from the rules
# ==============================================================================
#
# Without extraction rules, laypnr's global route estimate goes by the layer
# table of the platform alone (EST-0322) and prices each clock trunk by the
# layers of the clock range that it may take (EST-0326), M4 upward here. On
# release 1.2's tree that put the register clock pins 38.2 ps later than the
# sign-off's extraction at FF on average, 16.1 ps of standard deviation and
# up to 65.8 ps, and the egress registers' branch 47 ps after the port
# budgets' reference register, against 13 extracted (run record grt-estimate-1).
# With the platform's extraction rules read, the same estimate comes within
# -5.6 ps on average, 3.0 ps of deviation. The rules are those that the
# sign-off extracts with.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
