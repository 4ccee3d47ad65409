# Hold endpoints closer than this get a delay cell. Sign-off read 3 ps less hold slack than the ECO's own extraction
# (r12), and a bank's registers need 4 to 6 ps of hold margin when timed flat with the top.
set eco_hold_margin 6.0
# One buffer for 44 macro data pins reached 743 ps of slew (r12), so the loads are split into groups of this size.
set eco_slew_group 8
# The sign-off limit at registers' clock pins is 60 ps at TT. It is held at SS here, to leave a margin.
set eco_clock_slew_limit 60.0
# The top takes one ECO round. Each round's detailed route passes over every tile in its first two iterations, about
# 40 minutes each at the top (run r29's route: 41, 46, 30 and 21 minutes for its four passes), so a second round for the
# hold that the first round's new clock leaves move would cost as much again.
set eco_rounds 1
# The round's detailed route takes one pass. The top's route is itself capped with violations left
# (flow/burin_bm.route.cfg.tcl), and the ECO's pass carries the new cells' wires; the remaining violations stay the
# route's open item.
set eco_route_end_iteration 0
# The incremental global route's congestion loop stops after five iterations. On r29's route, with the router's default
# of 50, the loop kept rerouting the new cells' nets against a few overflowed edges that they could not clear: after
# two hours it stood at iteration 39, each taking about five minutes as its search window grew (stack samples).
set eco_grt_iterations 5
