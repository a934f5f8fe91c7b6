Dewpoint-SAG integration notes
==============================

The block is delivered as ``sag_top`` with four ``sag_bank`` partitions
inside it. The chip places one copy beside each of the 32 directory
slices, with the directory in the notch of the block's L outline. These
notes list what the chip, the mesh stop and the directory must provide.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and may be released
at any time; each is synchronized inside the block. ``rst_n`` must be low
for at least 8 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk``
cycles, with the clocks running.

Both ends of every credit channel must be reset together: the mesh stop's
RSP, DAT and SNP logic with ``rst_n``, and the directory's allocation and
completion logic with ``rst_n``. A core reset drops every request in
flight, so a directory that is not reset with the block would wait for
ever on them. The two ends may leave reset in different cycles, because
credits are only returned while the sender's ``*_sender_ready`` is high.
The mesh stop must drive ``rsp_sender_ready`` and ``dat_sender_ready`` from
a register that is low during its own reset, and must return its SNP
credits only while ``snp_sender_ready`` is high; the directory does the same
with ``cpl_sender_ready``.

Credits and flow control
------------------------

The block gives 8 RSP and 8 DAT credits after reset and never holds a flit
back. The mesh stop's credit loop, from ``rsp_credit`` or ``dat_credit`` on
the pins to the next flit on the pins, must be at most 8 cycles for full
throughput. The mesh stop may give the block 1 to 15 SNP credits and the
directory 1 to 15 completion credits. One completion credit covers one
completion of one or two beats.

The directory must not allocate a tracker before it has received the
completion that frees it, must send responses for a tracker only from the
cycle after its allocation, and must match an escalated request's final
completion by its tag.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``rsp_*``, ``dat_*`` inputs
     - 470 ps
   * - ``snp_*`` outputs
     - 530 ps
   * - ``alloc_*``, ``cpl_*``
     - 420 ps each way
   * - AHB-Lite
     - 2.0 ns of the 4 ns ``hclk`` period
   * - scan ports in functional mode
     - 40% of the period

The budgets count from the mean arrival of ``clk`` (or ``hclk``) at the
block's registers. Outside drivers are taken as ``BUFx4_ASAP7_75t_R`` and
loads as 10 fF. In scan shift the tester has 3 ns of the 10 ns period at
every port.

Pins
----

Completion pins lie on the notch's south edge and allocation pins on the
notch's west edge near the inner corner, facing the directory. Mesh RSP,
DAT and SNP pins lie on the south edge toward the mesh stop. AHB-Lite,
clocks, resets and scan pins lie on the west edge. The pin orders for the
directory and mesh owners are written by the flow with the layout
databases.

Power
-----

The top's M7 straps are fed where they cross the chip's M8 straps, which
must be placed at a 20 um pitch over the whole outline. The block's static
drop budget is 1.5% inside the banks and 1.5% on the top, so the chip's
grid above M8 must hold its own share below the chip's total.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. Scan shift runs at
up to 100 MHz on ``clk`` and ``hclk`` from their own pins. There are 20
chains; chain 19 holds the ``hclk`` registers and the others the ``clk``
registers, so the tester shifts both clocks together at the same rate.
