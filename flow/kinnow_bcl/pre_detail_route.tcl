# Top, before detailed routing: antenna repair once more.
# The repairs of post_global_route.tcl come after the flow's antenna repair and leave nets over
# the ratio (19 in the top's global route of e1d45be). Each diode that the router's own repair adds
# afterwards costs a second detailed-route pass over the whole top, so they are mended here,
# on the global routes, with a margin for routes that come out longer than their guides.
repair_antennas -ratio_margin 30 -iterations 5
check_antennas
check_placement
