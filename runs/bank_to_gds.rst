Bank from placement to GDS
==========================

The bank was taken from its placement through the clock tree, global
route, detailed route, a hold repair on the routed wires, fill and the GDS
merge, and then through a whole sign-off run. Three faults of the first
pass decided the scripts.

The first routed report read +80 ps of setup and -20 ps of hold at the
fast corner, with 75 hold misses at the scan inputs and the line buffer's
write data. Neither figure was real. ``extract_parasitics`` alone does not
hand its result to the timer, so the report still used the estimates of
the global route, and the constraints had been read before any parasitics
were loaded, so the register that stands for the mean clock arrival was
picked from a tree without wires. The routed stages now write the
extraction to SPEF and read it for each corner, and every stage reads the
constraints again after its parasitics change. The stage reports then
agreed with sign-off to within 5 ps::

    final report       setup +46.3 ps (SS)   hold +12.1 ps (FF)
    sign-off           setup +50.5 ps (SS)   hold +11.5 ps (FF)

The fill step stopped with ``DPL-0050 No fillers found for SLVTN``,
because each threshold flavour has its own implant. Fillers of all three
flavours are now given.

Sign-off failed ``electrical`` on ports that meet logic with no buffer:
seven inputs (``alloc_valid``, ``cpl_ack``, ``dat_valid`` and others) in
the first run, and three outputs (``cpl_beat``, ``cpl_data[234]``,
``cpl_last``) once the inputs had buffers. Every port now gets a buffer
after the timing-driven placement. The buffers cost about 25 ps of setup
slack at the slow corner.

The repair on the routed wires now also repairs hold in scan shift, which
the top needs for its reset pins (see the top's routing record), and
then setup once more. Hold repair sizes cells wherever it reads setup
slack, and in scan shift it reads 10 ns of it: the first version, which
repaired scan shift first, left the bank's ``rst_n`` input buffer too
small and setup at -8.4 ps. With the functional mode first and setup
repaired last, the stage ended at +6.9 ps, and sign-off read +10.3 ps.
The bank's global route then also runs without the layout tool's buffering of
nets into macros against crosstalk (1,191 buffers on 279 nets before).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - note
   * - clock tree
     - +41.1
     - +10.0
     - 3,244 sinks, 264 tree buffers, 18 ps of tree skew
   * - global route
     - -25.5
     - +5.2
     - no overflow, tightest area 123% of what routing fills
   * - detailed route
     - +21.1
     - +7.6
     - 0 router violations
   * - repair on the routed wires
     - +19.6
     - +10.0
     - hold buffers routed incrementally, 0 violations
   * - the same, with scan shift and a last setup repair
     - +6.9
     - +10.0
     - 854 hold buffers, 0 violations

The tree was built with clock wires estimated on M5 and a skew bound of
30 ps. Its latency is 214 to 232 ps at the slow corner. The hold repair
after the tree added about 1,800 buffers, 684 of them on scan inputs,
which have a hold check in both modes.

The RTL then changed (the bank's ``error`` output became two bits wide,
12,989 cells after synthesis), and the bank was built again from
synthesis with all of the above. Its repair on the routed wires ended at
-0.1 ps of setup, on ``rst_n`` into the ripple chain of OR gates of
``u_cpl.u_priority_pick.above``, and sign-off read +3.0 ps there. That
run gave SIGNOFF PASS on every check::

    setup  func SS +3.0 ps, TT +161.6 ps, FF +233.2 ps; shift SS +3.59 ns
    hold   FF +12.6 ps, TT +24.0 ps, SS +38.0 ps (both modes)
    IR drop 1.29% (9.0 mV), limit 1.5%; DRC 0; router 0; LVS clean
    17,557 placed cells, 67.2% utilization, 29.7 mW

The first sign-off run could not build the bench, because the bank's
configuration lacked the model of the top's header macro. The setup margin
is thin: the path from ``rst_n`` runs through ten OR gates, and the hold
buffers that the reset's short paths need also delay it.
