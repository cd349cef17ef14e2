# HOLD AT GLOBAL ROUTING
# The repair after the tree leaves every hold end HOLD_SLACK_MARGIN over, by the placement's
# estimate, and the routes' parasitics take a few ends under it again. The stock repair here
# spent over 1,600 delay cells on nine such ends, so its hold margin is set far below zero, which
# leaves hold to the patch after it (routed.tcl): one delay cell in front of each end under
# HOLD_PATCH_MARGIN.
set ::env(HOLD_SLACK_MARGIN) -1000
