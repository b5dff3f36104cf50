Runs
====

One row for each run that reached a stage worth keeping. Slack is in ps:
setup at the slow corner (SS, 5% derates, 30 ps uncertainty), hold at the fast
corner (FF, 8 ps uncertainty). Placement figures use ideal clocks. Area is the
outline. Every row names the commit whose files made it; the record beside it
says what the run decided.

==========  ===========  =======  ===========  ======  ======  ========  ========  ==========  ===========================
Level       Stage        Commit   Setup WNS    TNS     Hold    Overflow  DRC       Cells       Area (µm)        / record
==========  ===========  =======  ===========  ======  ======  ========  ========  ==========  ===========================
lane        synthesis    8daf198  n/a          n/a     n/a     n/a       n/a       30,757      n/a / size.rst
lane        placement    8daf198  -6.8         -6.8    n/a     0         n/a       n/r         196.8 x 131.2 / place.rst
top         placement    8daf198  -500.9       -1374.7 n/a     0         n/a       n/r         553.5 x 276.8 / place.rst
lane        synthesis    e4f4c82  n/a          n/a     n/a     n/a       n/a       24,535      n/a / size.rst
lane        placement    e4f4c82  +33.6        0       n/a     0         n/a       26,267      192.8 x 128.5 / place.rst
lane        final        a83f766  +20.9        0       +13.1   0         0 router  31,867      192.8 x 128.5 / lane_route.rst
top         placement    a83f766  +17.7        0       n/a     0         n/a       19,063      542.7 x 271.4 / place.rst
==========  ===========  =======  ===========  ======  ======  ========  ========  ==========  ===========================

Cell counts leave out taps, fill and macros, and n/r marks a run whose
placed count was not recorded. The DRC column gives the router's own
check until the sign-off decks have run.
