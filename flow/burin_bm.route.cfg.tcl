# DETAILED ROUTE
# A pass over the whole top takes 40 to 46 minutes at eight threads, and the fourth pass, over the violations
# only, 21 minutes (run r29: 59,852, 32,898, 32,924 and 8,809 violations after the four passes). The route stops after
# iteration 5, two passes more, since the top is routed once and takes no routed ECO.
set route_end_iteration 5
