# After the stock repair of the placement: setup repair, with ideal clocks

# No margin is kept here: the repairs after the tree and on the global routes size the design again
# and aim at SETUP_SLACK_MARGIN. Hold is left until the tree stands.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
