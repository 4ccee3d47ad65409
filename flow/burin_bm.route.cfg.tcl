# DETAILED ROUTE
# A scratch route of run r26's tree took about 40 minutes a pass at six threads and left 48,698 violations after the
# first pass and 16,248 after the second. The first pass to GDS stops after iteration 3, the fourth pass, violations
# left (run r27: 57,805, 23,073, 22,308 and 2,781 violations after the four passes).
set route_end_iteration 3
