t1: top on the routed partition's views, crosstalk buffering
============================================================

The top was placed again against the routed partition's abstract and timing views, which replace
the placed ones (their clock pin had a wrong minimum pulse width). The abstract is unchanged, and
detailed placement missed by 2.9 ps with ideal clocks, against +30.0 ps in run r11.

After the clock tree, the repair at global routing buffered 10,106 nets against crosstalk. Each
of them runs into a partition or over one, which the repair treats as a net that switching
neighbours can upset::

    [INFO RSZ-9972] Found 11052 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 10906 buffers in 10106 nets.
    [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.

No limit of the specification asks for these buffers, and sign-off does not time crosstalk. The
top now turns the crosstalk cures off before the clock tree (``flow/top/repair_settings.tcl``),
and the setting is kept in the database for the later stages (run t2).

.. list-table::
   :header-rows: 1

   * - run
     - buffers added against crosstalk
     - WNS at global routing (ps)
     - hold (ps)
     - overflow (tracks)
   * - t1
     - 10,906
     - +2.4
     - +9.6
     - 5
   * - t2
     - 0
     - -4.6
     - +10.0
     - 1
