Moers-LPM plan
==============

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of its own level.
The top's clock tree brings each partition's clock pin ahead of the top's registers by the
partition's insertion delay, so that both levels count from the same edge. A path that
crosses the partition's boundary therefore shares one cycle between the two levels: of the
6.667 ns period, 0.2 ns is setup uncertainty and 6.467 ns is left for both sides together.
Long wires are reckoned at 0.84 ns per mm, the delay at the slow corner of a line repeated
by sg13g2_buf_4 every 250 um with the kit's signal wire capacitance (0.173 fF/um).

Each top pin of a neighbor interface lies directly under its partition pin, with one
buffer of the port strip (sg13g2_buf_2) and about 30 um of wire between them. The buffer
takes 0.13 ns at the slow corner between the neighbor's driver and a 10 fF load. The top
keeps 0.3 ns for the buffer, its wire, the derates and later repair, so the partition's
port interfaces have 3.0 ns outside, in and out, and 3.467 ns inside for the input and
output registers at the pins.

The update bus, the status outputs and the BIST control run between flops in the top's
north band and flops of the partition. The core registers and the BIST sequencer serve
all four partitions, so they reach the far one over up to 2 mm of wire (1.7 ns) after a
clock-to-output of about 0.45 ns, with a little logic on the status inputs. The partition
takes each update entry into a buffer at its north pins, but its status flops may lie at
the south end of the corridor, 1.7 mm below them. The top therefore takes 3.4 ns of the
cycle and the partition 3.067 ns.

In scan shift every port of the top has half the scan period, 20 ns, outside. The test
pins lie at the north end of the top's west edge, up to 3.9 mm of wire (3.3 ns) from the
north pins of the last partition, so each partition port has 24 ns outside and 15.8 ns
inside.

The resets and the scan data pins have no clock in the functional and BIST modes, where
``test_scan_en`` is 0 and the reset synchronizers are in use. Their paths are bounded
instead, with no hold check, and so are the paths between the asynchronous clocks at the
top. In shift mode the resets clear every flop directly and keep a looser bound. Every
minimum delay at a port is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - top, outside
     - partition, outside
   * - ``req{p}_*``, ``rsp{p}_*``
     - func, mbist
     - 2.7 ns
     - 3.0 ns
   * - ``upd_*``, ``sts_*``, ``bist_*``
     - func, mbist
     - none (inner pins)
     - 3.4 ns
   * - ``apb_*``
     - func, mbist
     - 9.0 ns
     - none
   * - ``test_mbist_*``
     - func, mbist
     - 20 ns on ``scan_clk``
     - none
   * - every port but clocks, resets and ``test_mode``
     - shift
     - 20 ns
     - 24 ns
   * - bound on resets, scan data, and crossings between clocks
     - func, mbist
     - 6.0 ns
     - 3.0 ns
   * - bound on resets
     - shift
     - 10 ns
     - 10 ns
