Bank placement round the line buffer
====================================

The first placements of ``sag_bank`` at full size (32 trackers, 13,158
cells after synthesis) met the slow corner, but the global route showed
its tightest area at the line buffer, where 523 macro pins stand in one
column on the west side and the pin placer had spread the DAT, completion
and mask-copy pins along the whole east edge, in front of the macro. The
256-bit buses then crossed the macro on M6, the only horizontal layer over
it.

Two changes made the timing worse before it got better. A soft placement
blockage in front of the macro's pins moved cells to the rows nearby, and
the legalizer then moved 113 repair buffers up to 47 um, because the
placer's timing repair had left them on top of the macro next to the
output pins. The rows were cut 6 um from the pin side of every macro
instead (all macros have their pins on the west side), the pins were given
regions as the plan places them (DAT north of the line buffer, completion
and mask copy south of it), and the placement was repaired again after the
first legalization. The completion outputs also got 40% of the period
inside the bank instead of 30%, because one select register drives the
two-way choice of all 290 completion bits through seven buffer levels.

::

    u_cpl.select$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)      48.1
    rebuffer1411/Y (BUFx6f_ASAP7_75t_R)     27 loads     153.1
    rebuffer1143/Y (INVx1_ASAP7_75t_R)    288.7 slew     419.2
    cpl_data[254] (out)                                  441.8   -6.4 slack

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - max legalizer move (um)
   * - 1
     - pins by placement only
     - +48.6
     - 0
     - 46
   * - 2
     - soft blockage at the line buffer's pins
     - -50.2
     - -358
     - 47
   * - 3
     - 6 um row halo on the pin side
     - -66.7
     - -1,001
     - 46
   * - 4
     - pin regions by the plan, outputs at 40%
     - -6.4
     - -6.4
     - 48
   * - 5
     - repair after the first legalization
     - +90.7
     - 0
     - 0 (second pass)

The RTL changed between runs 3 and 4 (cell area 2,216 to 2,172 um2), so
runs 3 and 4 do not compare exactly. Slack is before the clock tree, with
ideal clocks, 5% derates and 35 ps of setup uncertainty. The tightest area
is now at the west pin column of the westmost mask register file, at 123%
of what detailed routing can fill, with no overflow. Detailed routing has
not been run.
