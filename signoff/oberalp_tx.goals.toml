# Layout goals of release 1.2, against release 1.1 (+28.2 ps, +11.6 ps, 248.2 mW at the sustained
# workload). The cells that the layout steps add and the hold buffers among them have no figure here;
# the layout check (scripts/check_layout.tcl) holds them to 9,000 and 3,000.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 248.2
