# DETAILED ROUTE
# A scratch route of run r26's tree took about 40 minutes a pass at six threads and left 48,698 violations after the
# first pass and 16,248 after the second. The route to GDS stops after iteration 5, the sixth pass. The first two
# passes after the full ones work only around the markers: on the bank they took 302 violations to 4 in five minutes,
# where the top's fourth pass left 1,666 and 2,150 on two routes of one placement (runs r34, r38).
set route_end_iteration 5
