lp-tt-1: the 1.2 top's TT Liberty from the released layout
==========================================================

Release 1.2's hand-off (run rel-6) held the top's Liberty at SS and FF only. The TT model was
written afterwards from rel-6's own build of commit 023886b, with no change to the layout: the
release's ``flow/top/timing_model.tcl`` read rel-6's routed top (``final.odb``) with the 1.2 tile's
LEF and its TT Liberty, in a session with only the TT corner loaded, from the top's SDC without its
driving cells, as the SS and FF models were written::

   worst slack max 147.77
   worst slack min 15.06

The file, ``gpp_top_tt.lib`` (828,687 bytes), joins the 1.2 hand-off table in the integration
notes. ``make handoff-lp`` now writes and gathers it with the other views.
