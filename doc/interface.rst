Interface
=========

Apricot-OSU has one issue port, two 256-bit write-back ports, two delivery ports and a configuration ring. Every port but the ring is synchronous to ``clk`` and uses a valid/ready handshake. A transfer takes place at a rising edge of ``clk`` at which both valid and ready are high. The ring is synchronous to ``ring_clk`` and has no back-pressure.

Registers are numbered 0 to 1023. Register ``r`` lives in bank ``r[1:0]`` at row ``r[9:2]``. A register holds 256 bits, and data passes through the block bit for bit.

Ports
-----

All ports are on the ``apricot`` top module. Directions are seen from the block.

Issue port (``iss_``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``iss_valid``
     - in
     - 1
     - an operation pair is offered
   * - ``iss_ready``
     - out
     - 1
     - the block accepts an operation pair at this edge
   * - ``iss_vop_en``
     - in
     - 1
     - the beat carries a vector operation
   * - ``iss_vop_nsrc``
     - in
     - 2
     - number of vector sources, 0 to 3
   * - ``iss_vop_src0``, ``iss_vop_src1``, ``iss_vop_src2``
     - in
     - 10 each
     - source registers, used in that order
   * - ``iss_vop_ctl``
     - in
     - 16
     - opaque control, returned on ``vop_ctl``
   * - ``iss_mop_en``
     - in
     - 1
     - the beat carries a matrix operation
   * - ``iss_mop_a_base``, ``iss_mop_b_base``
     - in
     - 10 each
     - first register of the A and B tiles
   * - ``iss_mop_rows``
     - in
     - 4
     - rows in each tile, minus one (1 to 16 rows)
   * - ``iss_mop_fmt``
     - in
     - 1
     - element format, 0 for BF16 and 1 for FP8 E4M3, returned on ``mop_fmt``
   * - ``iss_mop_ctl``
     - in
     - 8
     - opaque control, returned on ``mop_ctl``

Vector ALU port (``vop_``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``vop_valid``
     - out
     - 1
     - a vector operation with all its sources is offered
   * - ``vop_ready``
     - in
     - 1
     - the vector ALU takes it at this edge
   * - ``vop_src0``, ``vop_src1``, ``vop_src2``
     - out
     - 256 each
     - source data; a source beyond ``iss_vop_nsrc`` is all zeros
   * - ``vop_ctl``
     - out
     - 16
     - the operation's ``iss_vop_ctl``

Vector write-back port (``vwb_``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``vwb_valid``
     - in
     - 1
     - a vector result is offered
   * - ``vwb_ready``
     - out
     - 1
     - the block accepts it at this edge
   * - ``vwb_reg``
     - in
     - 10
     - destination register
   * - ``vwb_data``
     - in
     - 256
     - data

Matrix core port (``mop_``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``mop_valid``
     - out
     - 1
     - an A row and a B row are offered together
   * - ``mop_ready``
     - in
     - 1
     - the matrix core takes the pair at this edge
   * - ``mop_a``, ``mop_b``
     - out
     - 256 each
     - row ``i`` of the A and B tiles, registers ``a_base + i`` and ``b_base + i`` modulo 1024
   * - ``mop_fmt``
     - out
     - 1
     - the operation's ``iss_mop_fmt``
   * - ``mop_first``
     - out
     - 1
     - high on row 0 of a tile
   * - ``mop_last``
     - out
     - 1
     - high on the last row of a tile (both are high on a one-row tile)
   * - ``mop_ctl``
     - out
     - 8
     - the operation's ``iss_mop_ctl``, on every row

Matrix drain port (``mdr_``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``mdr_valid``
     - in
     - 1
     - an accumulator row is offered
   * - ``mdr_ready``
     - out
     - 1
     - the block accepts it at this edge
   * - ``mdr_reg``
     - in
     - 10
     - destination register
   * - ``mdr_data``
     - in
     - 256
     - data

Configuration ring (``ring_``, west edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a frame arrives from the previous slice
   * - ``ring_in_data``
     - in
     - 16
     - the frame
   * - ``ring_out_valid``
     - out
     - 1
     - a frame leaves for the next slice
   * - ``ring_out_data``
     - out
     - 16
     - the frame

Clocks, resets and scan (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``ring_clk``
     - in
     - 1
     - ring clock, period 10 ns to 13.7 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, synchronous to ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs; chain 11 holds the ``ring_clk`` registers

Handshake rules
---------------

The block presents ``vop_valid`` and ``mop_valid`` from registers. Once either is high, it and its payload stay unchanged until the transfer. The payload outputs are undefined in a cycle in which their valid is low.

The ready outputs ``iss_ready``, ``vwb_ready`` and ``mdr_ready`` are driven from registers and do not depend on the valid inputs of the same cycle. The block samples an input payload only at the edge of a transfer, so a sender may change or withdraw an offer that has not been accepted.

``vwb_ready`` and ``mdr_ready`` are low while the datapath clock is stopped. A write-back offered while the block sleeps is therefore accepted at the second edge after ``vwb_valid`` or ``mdr_valid`` rises, at the earliest. ``iss_ready`` stays high in sleep whenever the issue queues have room, and an accepted issue beat wakes the datapath. The vector ALU and the matrix core do not withdraw a result once offered, so an operation that reads the offered register is held back at the issue port until the write is accepted (section Ordering).

Each interface has at most one transfer in flight in each direction per cycle. The issue port accepts at most one operation pair per cycle, and each write-back port at most one write per cycle.

Operations
----------

Issue beat
~~~~~~~~~~

An issue beat carries a vector operation when ``iss_vop_en`` is high and a matrix operation when ``iss_mop_en`` is high. Either, both or neither may be present. A beat with neither is accepted and has no effect. The vector and matrix operations go to separate queues of two entries and proceed independently once accepted.

``iss_ready`` is high only while both queues have room, whatever the next beat carries, because it is a register and cannot depend on the beat. A full matrix queue therefore also holds off vector operations. A matrix operation leaves its queue when both tile sequencers have taken it, which is as its first rows are requested.

Vector operation
~~~~~~~~~~~~~~~~

A vector operation reads ``iss_vop_nsrc`` source registers (``iss_vop_src0`` first) and is delivered as one beat on ``vop_``. ``vop_srcK`` carries the contents of source register ``K``, and is all zeros where ``K`` is not less than ``iss_vop_nsrc``. An operation with no sources is delivered with three zero sources. Vector operations leave ``vop_`` in the order in which their issue beats were accepted.

Matrix operation
~~~~~~~~~~~~~~~~

A matrix operation with ``iss_mop_rows = n`` delivers ``n + 1`` beats on ``mop_``. Beat ``i`` carries register ``(a_base + i) mod 1024`` on ``mop_a`` and register ``(b_base + i) mod 1024`` on ``mop_b``. ``mop_first`` is high on beat 0, ``mop_last`` on beat ``n``, and ``mop_fmt`` and ``mop_ctl`` repeat the operation's fields on every beat. The element format does not change the addressing: each row is one 256-bit register, holding 16 BF16 or 32 FP8 E4M3 elements. Matrix operations leave ``mop_`` in issue order, and the rows of one operation in row order, with no gap required between operations.

Write-back
~~~~~~~~~~

A write accepted on ``vwb_`` or ``mdr_`` replaces all 256 bits of its register. There is no byte mask.

Ordering
--------

Order is defined by acceptance at the ports. Where requests meet on one register, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write accepted before or at the same edge as the issue beat of an operation that reads the same register
     - the operation sees the written data (on the same edge, the write counts as first)
   * - two writes to one register accepted at different edges, on either port or on the same port
     - the later accepted write is the final contents
   * - a ``vwb_`` write and an ``mdr_`` write to one register accepted at the same edge
     - the ``vwb_`` data is written first, so the ``mdr_`` data is the final contents
   * - a write accepted after the issue beat of an operation that still has to read the same register
     - not allowed; the SIMD sequencer's scoreboard never presents it, and the data delivered is undefined
   * - the issue beat of an operation that reads a register while a write to that register is offered on ``vwb_`` or ``mdr_`` and not yet accepted
     - not allowed, because the write would then be accepted after the issue beat; the SIMD sequencer issues the operation only once the write is accepted (at the same edge at the earliest)
   * - two operations that read the same register
     - both see the same contents, unless an allowed write comes between their issue beats
   * - a read of a register that was never written since power-up or since scan
     - undefined data

Requests on one bank are ordered by the bank arbiter. Which requester is served first on a bank is free and not visible at the ports, except through timing.

Performance
-----------

A matrix operation issued to an idle block presents its first row pair on ``mop_`` at most seven cycles after its issue beat, counting the cycle of the issue beat as cycle 0. The sustained throughput is defined in the specification.

The sustained throughput holds for a sender that keeps at most two matrix operations issued and not yet completed (its last row pair not yet taken on ``mop_``). A sender that offers a new tile on every beat fills the matrix queue, and vector operations then wait behind it.

Resets
------

``rst_n`` and ``ring_rst_n`` reset their own domains only. The other domain keeps running.

Core reset
~~~~~~~~~~

``rst_n`` is sampled at every edge of ``clk``. From the first edge that samples it low until the first edge after the edge that samples it high again, ``iss_ready``, ``vwb_ready``, ``mdr_ready``, ``mop_valid`` and ``vop_valid`` are low. A transfer can therefore take place at the earliest at the second edge after ``rst_n`` is seen high.

At power-up the datapath clock gate starts in an unknown state, so the registers behind it may miss the first reset edge. After power-up ``rst_n`` must be held low for at least eight edges of ``clk``, and the port outputs are defined from the eighth edge that samples it low. The rule for a later reset above is unchanged.

All work in flight is dropped. This covers issue beats, queued operations, rows and operands not yet delivered, and write-backs not yet written, including a beat that was accepted at the first edge that samples ``rst_n`` low. The register file keeps its contents, except that a register targeted by a dropped write-back holds either its old or its new contents. The delivery counters return to zero. The configuration returns to its reset values and is then reloaded from the ring registers, which takes a few ring cycles. There is no combinational path from ``rst_n`` to any output.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is sampled at every edge of ``ring_clk``. From the first edge that samples it low until the first edge after the edge that samples it high again, ``ring_out_valid`` is low and frames arriving on ``ring_in_`` are dropped. The ring registers return to their reset values, and after release the ring side sends them to the core. ``MROWS`` and ``VOPS`` read zero until the first snapshot loaded after the release arrives (section Registers). Traffic on the core ports continues throughout.

Scan
~~~~

With ``scan_en`` high the datapath clock runs and the SRAMs are disabled. Leaving scan shift requires a core and a ring reset. The register file contents are undefined after scan.

Configuration ring
------------------

Each slice registers a frame once and passes it on one ``ring_clk`` cycle later. ``ring_out_valid`` follows ``ring_in_valid`` with that delay.

Frame format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - ``done``
     - the frame has been executed
   * - 14:11
     - ``hop``
     - slices still to pass before the target
   * - 10
     - ``write``
     - 1 for a write, 0 for a read
   * - 9:8
     - ``addr``
     - register address
   * - 7:0
     - ``data``
     - write data, or the read result

A slice forwards a frame with ``done`` high unchanged. A frame with ``done`` low and ``hop`` above zero is forwarded with ``hop`` one lower. A frame with ``done`` low and ``hop`` zero is executed: a write updates the writable bits of the register, and the frame is forwarded with ``done`` high and ``data`` replaced by the register's contents after the write. A read forwards the frame with ``done`` high and ``data`` replaced by the register's contents. The ``hop``, ``write`` and ``addr`` fields of an executed frame leave unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0
     - ``CTRL``
     - read/write
     - 0x00
     - bit 0 ``CLK_ON`` keeps the datapath clock running; bits 7:1 read as zero
   * - 1
     - ``AGE``
     - read/write
     - 0x03
     - bits 2:0 ``AGE_LIMIT``; bits 7:3 read as zero
   * - 2
     - ``MROWS``
     - read only
     - 0x00
     - row pairs delivered on ``mop_`` since the core reset, modulo 256
   * - 3
     - ``VOPS``
     - read only
     - 0x00
     - operations delivered on ``vop_`` since the core reset, modulo 256

A write to a read-only register changes nothing, and its frame returns the register's contents.

``AGE_LIMIT`` is the number of cycles that a vector or write-back request may wait for its bank before it takes priority over the matrix streams. Every cycle in which the request is not granted counts. With 0 it takes priority at once.

A read returns the contents that the register holds at the ``ring_clk`` edge at which the slice registers the frame.

``MROWS`` and ``VOPS`` are snapshots. Each read returns a value that the core's counter held at some earlier cycle. Counting back from the read to that cycle, at most 10 ``ring_clk`` periods plus 10 ``clk`` periods (112 ns at the 10 ns ring clock) pass outside core resets, where a core reset lasts from the first ``clk`` edge that samples ``rst_n`` low until 80 ns after the last one. A core reset stops the snapshots for 42.3 ns after it ends (Specification, section Configuration ring), so a read shortly after a reset can return a value from before it. Successive reads never move backwards in the counter's sequence except across a core reset. After a ring reset they read zero until the first snapshot loaded after the release arrives, within 12 ``ring_clk`` periods of the release, and no later read returns a value from before the release. Outside core resets, successive snapshots arrive at least six ``ring_clk`` periods apart, also across a ring reset of any length and phase, whose clear to zero is not a snapshot.

The core uses ``CLK_ON`` and ``AGE_LIMIT`` from a shadow copy. A write takes effect in the core within a few ring cycles of the frame's execution. The exact delay is free, and nothing at the core ports depends on it except timing.
