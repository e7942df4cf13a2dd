Moers-LPM interface
===================

This is what is seen at the pins and registers of ``lpm_top`` and of the
partition ``lpm_domain``. A testbench can be written from this page and the
behaviour in the specification alone.

Conventions
-----------

All ``clk_core`` signals are sampled at the rising edge. A transfer on a
valid/ready pair happens at an edge where both are high. Cycle counts are
counted in edges: a request accepted at edge *a* whose result is first seen
high at edge *b* has a latency of *b* − *a* − 1 cycles, which is the number of
edges after acceptance up to and including the edge that loads
``rsp{p}_valid``.

Top ports
---------

Port ``p`` runs from 0 to 31. Ports 8d to 8d+7 belong to domain d.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - lookup and update clock, 150 MHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 25 MHz; clocks every flop when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active
   * - ``req{p}_valid``
     - in
     - 1
     - clk_core
     - request valid
   * - ``req{p}_data``
     - in
     - 64
     - clk_core
     - request, see `Request`_
   * - ``req{p}_ready``
     - out
     - 1
     - clk_core
     - port can take a request; driven from a flop
   * - ``rsp{p}_valid``
     - out
     - 1
     - clk_core
     - result valid for exactly one cycle; there is no ready
   * - ``rsp{p}_data``
     - out
     - 51
     - clk_core
     - result, see `Result`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer ends; from a flop that is low in reset
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer refused, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: ``scan_clk`` clocks every flop and the reset synchronizers are bypassed
   * - ``test_scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable; also the test enable of every clock gate
   * - ``test_scan_in``
     - in
     - 20
     - scan_clk
     - chain inputs; bits 4d+3 .. 4d go to domain d, bits 19:16 to the top's own chains
   * - ``test_scan_out``
     - out
     - 20
     - scan_clk
     - chain outputs, numbered as the inputs
   * - ``test_mbist_start``
     - in
     - 1
     - scan_clk
     - a rising edge starts memory BIST
   * - ``test_mbist_done``
     - out
     - 1
     - scan_clk
     - the last BIST run has ended
   * - ``test_mbist_fail``
     - out
     - 1
     - scan_clk
     - the last BIST run found a fault, valid with done

Partition ports
---------------

The partition ``lpm_domain`` serves one domain. Its port ``l`` (0 to 7) is top
port 8d + l. Its ``clk`` carries ``clk_core`` in operation and ``scan_clk`` in
scan shift.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - partition clock
   * - ``rst_n``
     - in
     - 1
     - partition reset, low active, asynchronous assertion
   * - ``req{l}_valid``, ``req{l}_data``, ``req{l}_ready``
     - in, in, out
     - 1, 64, 1
     - as at the top
   * - ``rsp{l}_valid``, ``rsp{l}_data``
     - out
     - 1, 51
     - as at the top
   * - ``upd_valid``
     - in
     - 1
     - update entry valid
   * - ``upd_ready``
     - out
     - 1
     - the one-entry update buffer is empty; from a flop
   * - ``upd_flip``
     - in
     - 1
     - 1: a copy flip, 0: a table write
   * - ``upd_mem``
     - in
     - 3
     - target memory: 0 root, 1 to 4 node levels, 5 result
   * - ``upd_copy``
     - in
     - 1
     - write: the copy written; flip: the new active copy
   * - ``upd_addr``
     - in
     - 8
     - root entry (0 to 255), node index (bits 6:0; bit 7 is ignored) or result index (0 to 255)
   * - ``upd_data``
     - in
     - 64
     - the code word: root in bits 15:0, result in bits 31:0, node in bits 63:0
   * - ``sts_active``
     - out
     - 1
     - the active copy
   * - ``sts_drained``
     - out
     - 1
     - no lookup that reads the other copy is in flight
   * - ``sts_ready``
     - out
     - 1
     - tables cleared and lookups served (not in reset clear or BIST)
   * - ``sts_clear``
     - in
     - 1
     - a one-cycle pulse clears the first-error record and the error counters
   * - ``sts_err_valid``
     - out
     - 1
     - a first error is recorded
   * - ``sts_err_double``
     - out
     - 1
     - the first error was uncorrectable
   * - ``sts_err_mem``
     - out
     - 3
     - memory of the first error (0 root, 1 to 4 levels, 5 result)
   * - ``sts_err_copy``
     - out
     - 1
     - copy of the first error
   * - ``sts_err_addr``
     - out
     - 8
     - table address of the first error (root entry, node index or result index)
   * - ``sts_cnt_single``
     - out
     - 8
     - corrected errors, saturating at 255
   * - ``sts_cnt_double``
     - out
     - 8
     - uncorrectable errors, saturating at 255
   * - ``bist_start``
     - in
     - 1
     - a one-cycle pulse starts memory BIST of the six macros
   * - ``bist_done``
     - out
     - 1
     - the last BIST run has ended; low from reset and while a run is in progress
   * - ``bist_fail``
     - out
     - 1
     - the last BIST run found a fault, valid with ``bist_done``
   * - ``test_mode``, ``test_scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``test_scan_in``, ``test_scan_out``
     - in, out
     - 4, 4
     - four scan chains

Request
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - IPv4 address
   * - 32
     - kind: 0 destination lookup, 1 source check
   * - 47:33
     - frame handle
   * - 63:48
     - arrival time stamp

Result
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - payload
   * - 30:16
     - frame handle, echoed
   * - 46:31
     - arrival time stamp, echoed
   * - 47
     - kind, echoed
   * - 48
     - matched: a route of the table covers the address
   * - 49
     - default taken: the payload comes from result entry 0
   * - 50
     - uncorrectable: a read that the walk used had an uncorrectable error

For a destination lookup the payload is the next hop of the entry. For a
source check, bit 0 is the permit bit of the requesting port (bit l of the
entry's permit mask, where l is the port's number within its domain), bits
2:1 are the entry's flags and bits 15:3 are 0.

Exactly one of matched and default taken is 1. An uncorrectable error gives
default taken and uncorrectable, with the payload of the default entry.

Result entry
------------

A result entry holds 26 data bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - next hop
   * - 23:16
     - ingress permit mask, one bit per port of the domain
   * - 25:24
     - flags, stored and returned for source checks

APB registers
-------------

Every register is 32 bits wide; unlisted bits read 0 and ignore writes. An
access to an unlisted address ends with ``apb_pslverr``. Every access but
one to ``ID`` or ``STATUS`` crosses to ``clk_core`` and takes several ``pclk``
cycles. While the core is in reset such an access ends with ``apb_pslverr``
and read data 0, and has no effect (for an access near the release of
``rst_core_n``, see Specification, section Reset). ``CMD_PREFIX``, ``CMD_LENGTH``,
``CMD_RESULT``, ``LOST_PREFIX``, ``LOST_INFO`` and ``INJECT`` are 0 after
``rst_core_n``. A write to a read-only register has no effect, and a read of
``CMD`` or ``BIST_CTRL`` returns 0, both without ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x4C504D01
   * - 0x004
     - ``STATUS``
     - R
     - 0 core available (out of reset, tables cleared, no BIST); 1 core out of reset
   * - 0x008
     - ``CMD``
     - W
     - 2:0 operation (1 add, 2 delete, 3 set default, 4 refresh, 5 load); 5:4 domain.
       A write starts the command. It ends with ``apb_pslverr`` and has no
       effect while that domain is busy, while the core is not available, or
       with another operation.
   * - 0x00C
     - ``CMD_PREFIX``
     - RW
     - 31:0 IPv4 prefix
   * - 0x010
     - ``CMD_LENGTH``
     - RW
     - 5:0 prefix length
   * - 0x014
     - ``CMD_RESULT``
     - RW
     - 25:0 result entry (next hop, permit mask, flags)
   * - 0x018
     - ``CMD_STATUS``
     - R
     - the ``DOM_STATUS`` bits of the domain named by the last ``CMD`` write
       that was taken (domain 0 before the first), with that domain in bits
       17:16
   * - 0x01C
     - ``LOST_PREFIX``
     - R
     - 31:0 prefix of the last route lost to a route-store error, in the order in
       which the engine finds the losses; of losses found in the same cycle in
       several domains, that of the lowest domain
   * - 0x020
     - ``LOST_INFO``
     - R
     - 5:0 its length; 9:8 its domain; 31 a route has been lost since reset
   * - 0x024
     - ``INJECT``
     - RW
     - 2:0 memory (0 root, 1 to 4 levels, 5 result, 6 route store); 3 copy;
       11:4 address; 17:12 first bit; 23:18 second bit; 24 double;
       25 armed; 27:26 domain
   * - 0x030 + 16d
     - ``DOM_STATUS``
     - R
     - 0 active copy of domain d; 1 partition ready; 2 busy; 3 done (the last
       command has ended, 0 from reset); 6:4 code of the last command that
       has ended (0 from reset);
       15:8 routes stored
   * - 0x034 + 16d
     - ``DOM_ERROR``
     - R/W
     - 0 valid; 1 uncorrectable; 4:2 memory; 5 copy; 13:6 address. Any write
       clears the record and both counters of the domain.
   * - 0x038 + 16d
     - ``DOM_COUNT``
     - R
     - 7:0 corrected errors; 15:8 uncorrectable errors (partition memories)
   * - 0x03C + 16d
     - ``DOM_STORE``
     - R
     - 7:0 corrected route-store errors; 15:8 uncorrectable route-store errors
   * - 0x070
     - ``BIST_CTRL``
     - W
     - 0 start memory BIST
   * - 0x074
     - ``BIST_STATUS``
     - R
     - 0 running; 1 done (the last run has ended; 0 from reset and while a run
       is in progress); 2 fail; 7:4 fail of domains 3 to 0; 8 fail of the route
       stores

Command codes in ``CMD_STATUS``:

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - done as asked (a load changes the route store only)
   * - 1
     - refused: the domain holds 128 routes already
   * - 2
     - refused: no such route to delete
   * - 3
     - refused: prefix outside 10.0.0.0/8, length outside 8 to 32, or host bits set
   * - 4
     - done, and a route was lost to a route-store error (see ``LOST_*``)
   * - 5
     - aborted by memory BIST

Refused commands leave the tables and route stores as they were.
