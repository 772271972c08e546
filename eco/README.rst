Metal-only ECO patches
======================

A patch names spare cells and the connections to make on the routed, filled layout, one edit a line, and ``make metal-eco ECO_PATCH=eco/NAME.eco`` applies it with ``flow/metal_eco.tcl``.
``net NAME`` creates a net, ``connect INST PIN NET`` moves a pin to a net after it leaves its tie or old net, and ``disconnect INST PIN`` leaves a pin open.
Names are written as the DEF writes them, with brackets escaped (``u_pix_in.wr_data\[28\]``), and ``#`` starts a comment.
Spare cells are named ``spare_r<row>_c<col>_<cell>_<n>``, and their inputs hang on the group's tie nets ``spare_r<row>_c<col>_low_<n>`` and ``spare_r<row>_c<col>_high``.
``rehearsal.eco`` keeps function and serves as an example.
