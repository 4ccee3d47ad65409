# Hold endpoints closer than this get a delay cell. Sign-off read 3 ps less hold slack than the ECO's own extraction
# (r12), and a bank's registers need 4 to 6 ps of hold margin when timed flat with the top.
set eco_hold_margin 6.0
# One buffer for 44 macro data pins reached 743 ps of slew (r12), so the loads are split into groups of this size.
set eco_slew_group 8
# The sign-off limit at registers' clock pins is 60 ps at TT. It is held at SS here, to leave a margin.
set eco_clock_slew_limit 60.0
# The top's ECO settings, as run r30 ran them: one round, one router pass, and a cap of five congestion iterations on the
# incremental global route. On r29's route the router's default of 50 iterations kept the loop rerouting the new
# cells' nets against a few overflowed edges that they could not clear: after two hours it stood at iteration 39, each
# taking about five minutes as its search window grew (stack samples).
set eco_rounds 1
set eco_route_end_iteration 0
set eco_grt_iterations 5
# The top takes no ECO for now. In run r30 the round's detailed route redid its first pass over every tile as a fresh
# route does (25,342 violations at 30% of the pass, against the 8,809 that it started from; r29's own first pass
# counted 18,264 there), and it stopped three times with DRT-1231 on scan pins next to new cells. The top's repairs are to move ahead of its detailed
# route, so that the top is routed once.
set eco_skip "the routed ECO reroutes every tile and stops on pins without access (run r30)"
