RTL freeze
==========

The RTL is frozen at commit 7e62599. From there on, CI holds the benches to
coverage at both levels, and a change to the design comes as an ECO on the
routed database, with any RTL change as a patch in ``eco/``.

The last RTL changes, each with the run that called for it:

==========  ===========================================  ===============================================
Commit      Change                                       Reason
==========  ===========================================  ===============================================
02137d2     the lanes' scan outputs reach the top's      the scan flush of the placed top found chains 0
            ``scan_out[15:0]``                           to 15 tied low
02137d2     assertions wait for ``rst_n`` to be a known  the four-state reset check fired them with
            1                                            ``rst_n`` unknown at the start
7e62599     assertions are armed at the first reset      every gate-level run of the top stopped at the
                                                         first edge: the lane's reset register starts at
                                                         a random 1
==========  ===========================================  ===============================================

Neither change moves a gate: the scan outputs were joined in the layout
already, and the assertions and their arming flag drive nothing, so
synthesis removes the flag. The coverage of the frozen RTL, from the whole
sign-off runs, is 99.7% of the lines and 98.6% of the branches in the lane,
and the top's check passes its 90% bars.
