Flat timing
===========

``make flat-timing`` (``scripts/flat_timing.tcl``) reads the final netlists
of the top (commit 7083fe9) and the lane (commit 4da2619) with each level's
extracted parasitics, one corner and mode a session, and times the whole
block flat. Slack in ps:

==========  =====  ===========  =======  ==========
Mode        Corner Setup WNS    TNS      Hold WNS
==========  =====  ===========  =======  ==========
func        SS     +18.0        0        +33.1
func        FF     +224.9       0        +12.3
shift       SS     +937.9       0        +42.0
shift       FF     +968.6       0        +15.8
==========  =====  ===========  =======  ==========

The worst setup path is the top's own, u_merge.current_lane to
u_merge.out_bin, as in the flow's final report (+17.8 ps); sign-off, with the
lanes as their timing views and its own extraction, gives that path +33.8 ps.
The worst hold path lies inside a lane (u_lane0 u_rotbuf.capture[243] to
capture[241] on the scan input), +12.3 ps against the lane's own +12.0 ps.

Signed-off run (commit 6fd96f9)
-------------------------------

The same script in the signed-off run (``signoff_clean.rst``), on both
levels' final netlists at a hold repair margin of 3 ps. Slack in ps:

==========  =====  ===========  =======  ==========
Mode        Corner Setup WNS    TNS      Hold WNS
==========  =====  ===========  =======  ==========
func        SS     +11.5        0        +19.1
func        FF     +226.6       0        +8.9
shift       SS     +941.3       0        +33.8
shift       FF     +970.1       0        +12.1
==========  =====  ===========  =======  ==========

The worst setup path is now the prompt input ``prm_tdata[31]`` into its port
register ``prompt_data[31]``, under the prompt stream's 400 ps budget. The
top's ECO stage repaired two other bits of that register
(``prompt_data[7]`` and ``prompt_data[21]``) from -1.2 ps at the flow's own
timing (``eco.rst``). The worst hold path lies inside lane 0, between two
registers of the first shear's pair buffer (``pair_buffer[28][18]`` to
``pair_buffer[30][21]``), +8.9 ps against the lane's own +8.6 ps at
sign-off.
