r5: the placement checks and the floorplan check refuse bad inputs
==================================================================

The checks that stop the partition flow after global placement were run once more on the
database of run r4, each time with one fault planted in a scratch session, and the floorplan
check was run on a placed DEF with one fault. Each refused its input.

.. list-table::
   :header-rows: 1

   * - fault planted
     - check
     - result
   * - ``set_false_path -from [get_ports smp_strobe]``, a port that does not exist
     - placement checks
     - ``constraint matches nothing: get_ports smp_strobe``
   * - the output budget of ``ap_sat`` left out
     - placement checks
     - ``timing: Warning: There is 1 unconstrained endpoint.``
   * - ``u_weight_odd.u_macro`` moved to x = 100 um, past the core
     - placement checks
     - ``macro u_weight_odd.u_macro lies outside the core``
   * - a buffer added without a supply connection
     - placement checks
     - ``supply pin stray_buffer/VDD is not on a POWER net`` (and VSS)
   * - ``u_weight_even.u_macro`` written as N in place of FN (MY)
     - floorplan check
     - ``macro FAIL u_weight_even.u_macro (fakeregfile_32x46) even, R0 at 2.16 38.88, pins face west``

The last case runs in every CI run as ``make check-floorplan-fails``. The planted faults of the
placement checks are not repeated in CI, since each needs a session of its own on the placed
database.
