Checks that CI runs, seen to fail
=================================

Each check of the project's own that CI runs was run once on a damaged input
and failed. The damaged inputs stay out of the repository.

Placement checks
----------------

``flow/common/place_checks.tcl`` ends the placement stage of both levels. It
was run on the placed lane of commit 1cdb071, clean and with four faults:

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - Input
     - Output
     - Exit
   * - placed lane as built
     - ``placement checks passed``
     - 0
   * - SDC with ``get_ports no_such_port``
     - ``constraint query get_ports no_such_port matches nothing``
     - 1
   * - SDC without the output delay of ``bin_*``
     - ``check_setup`` lists ``bin_data[0]`` to ``bin_valid``
     - 1
   * - SRAM moved onto its neighbour
     - ``macros u_rotbuf.g_bank[0].g_sram[0]... and ...g_sram[1]... overlap``
     - 1
   * - VDD pin of one SRAM disconnected
     - ``u_rotbuf.g_bank[0].g_sram[2].u_sram.u_ram/VDD is on no supply net``
     - 1

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on the placed lane and on the placed
top. On a copy of the lane's DEF with ``cfg_data[0]`` moved to the east edge it
printed ``FAIL pin sides ... {cfg_data[0] on east}`` and exited 1. A missing
file also exits 1.

Project checks outside CI
-------------------------

=========================  ================================================  =================================
Check                      Damaged input                                     Output
=========================  ================================================  =================================
``reset_xcheck.sh``        a lane register that keeps its value in reset     ``busy unknown at edge 2``, FAIL
``scan_shift.py``          one scan input tied to 0                          ``scan_out[3]: broken``, FAIL
``shares.py``              every LVT cell renamed to SLVT                    ``SLVT share 42.1%``, FAIL
``mbist_gates.sh``         an SRAM model with one bit stuck at 1             ``done 1 fail 1``, FAIL
``model/wordlength.py``    FRAC_BITS = 11                                    0.794 LSB rms, exit 1
=========================  ================================================  =================================
