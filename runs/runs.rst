Runs
====

One row for each run that reached a stage worth keeping. Slack is in ps,
setup at the slow corner (SS, 5% derates, 30 ps uncertainty) and hold at the
fast corner (FF, 8 ps uncertainty). Placement rows use ideal clocks. Cells
leave out taps, fill and macros, and n/r marks a figure that was not
recorded. The record named in the last column says what the run decided.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Commit
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Outline (µm)
     - Record
   * - lane
     - placement
     - 8daf198
     - -6.8
     - -6.8
     - n/a
     - 0
     - n/a
     - n/r
     - 196.8 x 131.2
     - place.rst
   * - top
     - placement
     - 8daf198
     - -500.9
     - -1,374.7
     - n/a
     - 0
     - n/a
     - n/r
     - 553.5 x 276.8
     - place.rst
   * - lane
     - synthesis
     - e4f4c82
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,535
     - n/a
     - size.rst
   * - lane
     - placement
     - e4f4c82
     - +33.6
     - 0
     - n/a
     - 0
     - n/a
     - 26,267
     - 192.8 x 128.5
     - place.rst
   * - lane
     - final
     - a83f766
     - +20.9
     - 0
     - +13.1
     - 0
     - 0 (router)
     - 31,867
     - 192.8 x 128.5
     - lane_route.rst
   * - top
     - placement
     - a83f766
     - +17.7
     - 0
     - n/a
     - 0
     - n/a
     - 19,063
     - 542.7 x 271.4
     - place.rst
   * - lane
     - sign-off
     - 1cdb071
     - +20.9
     - 0
     - +12.8
     - 0
     - 0
     - 31,922
     - 192.8 x 128.5
     - signoff_lane.rst
   * - top
     - final
     - 3d62110
     - +2.4
     - 0
     - +14.0
     - 0
     - 0 (router)
     - 26,022
     - 542.7 x 271.4
     - signoff_top.rst
   * - lane
     - final
     - b61c5dc
     - +19.0
     - 0
     - +13.2
     - 0
     - 0 (router)
     - 31,257
     - 192.8 x 128.5
     - scan.rst
   * - top
     - sign-off
     - 7b87332
     - +16.1
     - 0
     - +13.2
     - 0
     - open
     - 25,957
     - 542.7 x 271.4
     - signoff_top.rst
   * - lane
     - final
     - 4da2619
     - +23.5
     - 0
     - +12.3
     - 0
     - 0 (router)
     - 31,015
     - 192.8 x 128.5
     - signoff_lane.rst
   * - lane
     - sign-off
     - 6b1ad28
     - +36.5
     - 0
     - +12.0
     - 0
     - 0
     - 31,015
     - 192.8 x 128.5
     - signoff_lane.rst
   * - top
     - final
     - 7083fe9
     - +17.8
     - 0
     - +13.9
     - 0
     - 0 (router)
     - 26,697
     - 542.7 x 271.4
     - signoff_top.rst
   * - top
     - sign-off
     - 30032c4
     - +33.8
     - 0
     - +13.4
     - 0
     - 0
     - 26,697
     - 542.7 x 271.4
     - signoff_top.rst
   * - lane
     - final
     - 6fd96f9
     - +22.4
     - 0
     - +8.9
     - 0
     - 0 (router)
     - 29,434
     - 192.8 x 128.5
     - signoff_clean.rst
   * - lane
     - sign-off
     - 6fd96f9
     - +37.2
     - 0
     - +8.6
     - 0
     - 0
     - 29,434
     - 192.8 x 128.5
     - signoff_clean.rst
   * - top
     - ECO
     - 6fd96f9
     - +19.1
     - 0
     - +9.1
     - 0
     - 0 (router)
     - 24,569
     - 542.7 x 271.4
     - eco.rst
   * - top
     - sign-off
     - 6fd96f9
     - +22.2
     - 0
     - +8.6
     - 0
     - 0
     - 24,569
     - 542.7 x 271.4
     - signoff_clean.rst
   * - lane
     - global route, trial on 1.0 placement
     - 574c1e6
     - +18.3
     - 0
     - +3.6
     - 0
     - n/r
     - 26,899
     - 192.8 x 128.5
     - hold_recovery.rst
   * - top
     - global route, trial on 1.0 placement
     - 574c1e6
     - -30.2
     - -168.9
     - +3.0
     - 1
     - n/r
     - 20,463
     - 542.7 x 271.4
     - hold_recovery.rst
   * - lane
     - sign-off
     - fa39eea
     - +26.3
     - 0
     - +3.4
     - 0
     - 0
     - 26,985
     - 192.8 x 128.5
     - hold_recovery.rst
   * - top
     - sign-off (fails setup)
     - fa39eea
     - -5.5
     - -5.5
     - n/r
     - 0
     - n/r
     - 20,684
     - 542.7 x 271.4
     - hold_recovery.rst
   * - lane
     - final
     - 1747249
     - +39.6
     - 0
     - +3.7
     - 0
     - 0 (router)
     - 26,938
     - 192.8 x 128.5
     - hold_recovery.rst
   * - lane
     - sign-off
     - 1747249
     - +46.6
     - 0
     - +3.2
     - 0
     - 0
     - 26,938
     - 192.8 x 128.5
     - hold_recovery.rst
   * - top
     - final
     - 1747249
     - +27.4
     - 0
     - +5.1
     - 0
     - 0 (router)
     - 21,219
     - 542.7 x 271.4
     - hold_recovery.rst
   * - top
     - sign-off
     - 1747249
     - +12.3
     - 0
     - +4.8
     - 0
     - 0
     - 21,219
     - 542.7 x 271.4
     - hold_recovery.rst
   * - lane
     - final
     - 2239f49
     - +37.3
     - 0
     - +3.7
     - 0
     - 0 (router)
     - 26,938
     - 192.8 x 128.5
     - hold_recovery.rst
   * - lane
     - sign-off, release 1.1
     - 2239f49
     - +44.6
     - 0
     - +3.2
     - 0
     - 0
     - 26,938
     - 192.8 x 128.5
     - hold_recovery.rst
   * - top
     - final
     - 2239f49
     - +26.6
     - 0
     - +6.2
     - 0
     - 0 (router)
     - 20,632
     - 542.7 x 271.4
     - hold_recovery.rst
   * - top
     - sign-off, release 1.1
     - 2239f49
     - +7.3
     - 0
     - +5.4
     - 0
     - 0
     - 20,632
     - 542.7 x 271.4
     - hold_recovery.rst
   * - lane
     - sign-off at 1.1 GHz, run 1
     - 3d2277a
     - +23.4
     - 0
     - +5.3
     - 0
     - 0
     - n/r
     - 192.8 x 128.5
     - speed_grade.rst
   * - top
     - sign-off at 1.1 GHz, run 1
     - 3d2277a
     - +6.8
     - 0
     - +5.2
     - 0
     - 0
     - n/r
     - 542.7 x 271.4
     - speed_grade.rst
   * - lane
     - final, at 909 ps
     - e246281
     - +5.2
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 27,531
     - 192.8 x 128.5
     - speed_grade.rst
   * - lane
     - sign-off at 1.0 GHz, release 1.2
     - e246281
     - +99.2
     - 0
     - +5.2
     - 0
     - 0
     - 27,531
     - 192.8 x 128.5
     - speed_grade.rst
   * - lane
     - sign-off at 1.1 GHz, release 1.2
     - e246281
     - +8.2
     - 0
     - +5.2
     - 0
     - 0
     - 27,531
     - 192.8 x 128.5
     - speed_grade.rst
   * - top
     - final, at 909 ps
     - e246281
     - +23.9
     - 0
     - +4.8
     - 0
     - 0 (router)
     - 21,302
     - 542.7 x 271.4
     - speed_grade.rst
   * - top
     - sign-off at 1.0 GHz, release 1.2
     - e246281
     - +115.4
     - 0
     - +4.8
     - 0
     - 0
     - 21,302
     - 542.7 x 271.4
     - speed_grade.rst
   * - top
     - sign-off at 1.1 GHz, release 1.2
     - e246281
     - +24.4
     - 0
     - +4.8
     - 0
     - 0
     - 21,302
     - 542.7 x 271.4
     - speed_grade.rst
   * - top
     - functional ECO, release run (909 ps)
     - f66c278
     - +20.9
     - 0
     - +4.8
     - 0
     - 0
     - 21,453
     - 542.7 x 271.4
     - function_eco.rst
   * - top
     - sign-off at 1.0 GHz, first run of release 1.3
     - f66c278
     - +109.4
     - 0
     - +4.1
     - 0
     - 0
     - 21,453
     - 542.7 x 271.4
     - release.rst
   * - top
     - sign-off at 1.1 GHz, first run of release 1.3
     - f66c278
     - +18.4
     - 0
     - +4.1
     - 0
     - 0
     - 21,453
     - 542.7 x 271.4
     - release.rst
   * - top
     - sign-off at 1.0 GHz, release 1.3
     - 2378b02
     - +107.2
     - 0
     - +4.8
     - 0
     - 0
     - 21,453
     - 542.7 x 271.4
     - release.rst
   * - top
     - sign-off at 1.1 GHz, release 1.3
     - 2378b02
     - +16.2
     - 0
     - +4.8
     - 0
     - 0
     - 21,453
     - 542.7 x 271.4
     - release.rst
   * - lane
     - post-route repair on the derated constraints, release 1.4 (909 ps)
     - 198df7b
     - +5.2
     - 0
     - +5.2
     - 0
     - 0
     - 27,531
     - 192.8 x 128.5
     - sram_derate.rst
   * - top
     - post-route repair with the hold-cell swap, release 1.4 (909 ps)
     - 198df7b
     - +17.2
     - 0
     - +4.8
     - 0
     - 0
     - 21,431
     - 542.7 x 271.4
     - sram_derate.rst
   * - top
     - sign-off at 1.0 GHz, release 1.4
     - 198df7b
     - +109.4
     - 0
     - +4.8
     - 0
     - 0
     - 21,431
     - 542.7 x 271.4
     - release.rst
   * - top
     - sign-off at 1.1 GHz, release 1.4
     - 198df7b
     - +18.4
     - 0
     - +4.8
     - 0
     - 0
     - 21,431
     - 542.7 x 271.4
     - release.rst
