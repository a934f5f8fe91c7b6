Top sign-off findings
=====================

The first whole sign-off run of the routed top failed six checks that the
flow's own reports did not show. Each had one cause.

- ``lvs`` found ``u_bank3`` at the wrong place in the GDS. The mirrored
  bank stood at 48 to 131 um instead of 131 to 215 um, because KLayout
  takes relative LEF paths from the DEF's folder, missed the bank's
  abstract and mirrored a cell of no width. The GDS merge now gives it
  absolute paths.
- ``equiv``, ``rtl`` and ``gatesim`` found the header macros' clock pins
  changed. The flow hangs them on the leaf of the register tree nearest to
  them, and that leaf was behind a clock gate, so the header store had a
  gated clock and reissued snoops carried wrong headers (``SNP flit to
  core 5, tracker 38 with a header of no request in flight``). Only leaves
  reached from the clock port through buffers alone are taken now.
- ``slack`` failed removal in scan shift, ``hresetn`` to
  ``u_ahb_reset_sync.stage1$_DFF_PN0_/RESETN`` at -35 ps (SS). The
  functional mode excepts the reset pins, and the flow timed that mode
  alone. The repair on the routed wires now repairs hold in scan shift as
  well, after the functional mode, with that mode's hold exceptions on
  inputs taken back.
- ``electrical`` found 24 pins of the ``scan_en`` tree over the 320 ps
  slew limit at SS (worst 383 ps). The tree was built after the clock
  tree, with its case analysis released, but the later repairs skip nets
  under case analysis. The global route and the repair on the routed wires
  now repair it the same way.

The layout tool's repair at the global route also added 11,065 buffers on 10,089
nets into and over the banks, a cure against crosstalk that no limit
asks for. With that cure turned off, the top's placed cells fell from
36,119 to 22,928 (taps, banks and macros included), the global route still
had no overflow, and setup at the slow corner rose from +28.3 to +52.4 ps.

The top was then built again from synthesis with the new RTL and the bank
that had passed its sign-off. The second whole run passed every check but
three::

    setup  func SS +47.2 ps, TT +252.6 ps, FF +367.9 ps; shift SS +0.99 ns
    hold   func FF +16.1 ps; shift FF +4.7 ps
    clock skew 17.7 ps, port skew 9.5 ps, clock slew 32 ps
    DRC 0 (124 of 616 windows); router 0; LVS clean; levels PASS
    19,953 placed cells, 11,905 after synthesis

``crossings`` finds the raw ``hresetn`` at 527 points, since synthesis
merges the reset synchronizers' test bypass into the logic behind it, an
OA222 that has ``hresetn`` on two inputs. ``power`` and ``ir`` stop,
because the top's locked macro powers name the bank's memories, which are
not macros of the top's layout, so the drop over the feed points at the M8
crossings is not yet measured.

The header macros are hung on a leaf 48 to 69 um away, and their clock
arrives about 28 ps after the latest register's at the slow corner (374 against 346 ps).
Timing closes with it, but a leaf beside the macros would balance them
better.
