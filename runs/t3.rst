t3: M6 at the combiner
======================

Run t3 met timing at global routing (+16.7 ps setup, hold at its 10 ps margin), but two gcell
edges on M6 at the spine's centre stayed one track over the adjusted capacity after the repairs::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    violation type: Horizontal congestion
      comment: capacity:18 usage:19 congestion:1
      bbox = (261.6300, 125.9700) - (262.2000, 126.5400)

The legs and the broadcast run horizontally on M6 between the top's supply straps, which already
take their tracks from the capacity, and the stock adjustment of 0.25 then held back tracks that
are free. M6 now has an adjustment of 0.15 (``flow/top/fastroute.tcl``), the other layers keep
0.25. Run t4 routed globally without overflow, and detailed routing followed.

.. list-table::
   :header-rows: 1

   * - run
     - M6 adjustment
     - overflow after repair (gcell edges)
     - WNS at global routing (ps)
     - M6 usage
   * - t3
     - 0.25
     - 2
     - +16.7
     - 27.4%
   * - t4
     - 0.15
     - 0
     - +16.2
     - 24.3%
