Run r39: the sign-off build from an empty build folder
=====================================================

``make signoff`` from a clean checkout of commit b9b6710 stopped in the top's ECO stage with ``ORD-0001``:
``build/bm_bank/bm_bank.lef`` did not exist. The stages from the clock tree on read the routed bank's Liberty views
but still the placed bank's abstract view, which make builds only for the top's placement, and the ECO runs in a
folder whose top never passes placement. The flow's routed-ECO stage (``flow/eco_apply.tcl``) read the placed
bank's views too. The placement picture of the top named the bank's abstract view by a relative path, which KLayout
reads from the DEF's folder, so it drew the banks as dummy macros with only a warning.

Changes (commits caae734 and 35a3349):

- ``flow/load.tcl`` takes both the abstract and the timing views from ``build/bm_bank/views/`` once a stage sets
  ``routed_block_views``, and ``flow/eco_apply.tcl`` sets it.
- ``make signoff`` runs each level's sign-off once that level's build has finished, and its other steps whether or
  not a build failed; before, a failed build stopped the target before any sign-off ran.
- ``eco/eco.mk`` unpacks the ECO base's tree again only when ``ECO_BASE_COMMIT`` names another commit, and otherwise
  lets that commit's make redo what changed, so a stopped base build resumes instead of starting again.
- The placement picture and the GDS take the bank's LEF by absolute path, and both scripts stop on a LEF that is not
  an absolute path to a file (seen to stop on ``build/bm_bank/bm_bank.lef`` given relatively).

The build
---------

On a new machine with an empty build folder, at commit caae734: ``make -j2 eco-base-burin_bm`` (the base's tree at
commit fc7e54d, bank and top) and ``nice make final-bm_bank views-bm_bank`` ran side by side from 14:29, with the
top's synthesis at the current RTL beside them. The base's tree reached the top's clocked database at 18:55 and the
bank of the current tree its views at 18:46 (about 4 h 20 min each, side by side on 15 cores).

- The bank is the same at both commits: the two trees' ``final.v``, ``final.def`` and the three routed Liberty views
  are byte for byte equal. Its final stage reads setup +17.6 ps and hold +41.2 ps at SS and +6.0 ps at FF, as in
  run r34.
- The base's top synthesizes to 63,035 cells as in r34, and its tree stage ends with r34's figures: setup -68.1 ps,
  hold +6.5 ps at SS and +4.4 ps at FF, 5,773 hold buffers.
- ``make eco-burin_bm`` then ran the ECO on that clocked database: ``eco: free count sums on 4 banks, 55 loads moved
  to the sums, 47 gates for the wrap``, as in r38, where the ECO ran on r34's finished database, in under a minute
  at fourteen threads. The flow's global route of the result started at 18:59 and was stopped at 19:31, in its
  eighth of 30 congestion iterations, unfinished; it printed no overflow figure before that.
  A later ``make eco-burin_bm`` starts again at the global route.

Sign-off
--------

``signoff run signoff/bm_bank.toml -j 4`` (signoff 1.6d) on the rebuilt bank took 24 minutes:

::

    SIGNOFF PASS bm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: synth_cells=16416 ... setup_slack_ns=0.017569 hold_slack_ns=0.004433 timed_endpoints=20693

Its record check passed (14 of 14 items), so ``runs/signoff.csv`` is unchanged.

Not run
-------

The top's detailed route, final stage and GDS on the rebuilt base, its sign-off run and the project's own checks on
it (scan flush, physical targets, flat timing). The layout figures that the README and ``signoff/pending`` give
for the top remain run r38's. The whole ``make signoff`` target was therefore not run to its end here: its bank
half and the top's build up to the global route ran from an empty build folder through make's own rules.
