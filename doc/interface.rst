=======================
Diopside-AMUX interface
=======================

Diopside-AMUX sits between the ATM-layer block on its south edge and the Ethernet MAC on its north
edge. Cells and packets cross in both directions as 16-bit valid/ready streams, and configuration
arrives on a byte-wide register ring that enters in the west and leaves in the east. The four
clocks are asynchronous to each other. Bytes are big-endian throughout. On a 16-bit bus bits
[15:8] carry the earlier byte, and in a 32-bit register bits [31:24] are the first byte.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 11 52

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 83.33 MHz (12.0 ns)
   * - clk_cell
     - in
     - 1
     -
     - ATM-layer clock, 38.88 MHz (25.72 ns)
   * - clk_pkt
     - in
     - 1
     -
     - MAC clock, 62.5 MHz (16.0 ns)
   * - clk_ring
     - in
     - 1
     -
     - ring clock, 25 MHz (40.0 ns)
   * - rst_core_n, rst_cell_n, rst_pkt_n, rst_ring_n
     - in
     - 1
     -
     - domain resets, active low, asserted asynchronously
   * - cell_in_valid
     - in
     - 1
     - clk_cell
     - ingress beat valid
   * - cell_in_ready
     - out
     - 1
     - clk_cell
     - ingress beat taken
   * - cell_in_data
     - in
     - 16
     - clk_cell
     - two cell bytes
   * - cell_in_soc
     - in
     - 1
     - clk_cell
     - first beat of a cell
   * - cell_in_conn
     - in
     - 6
     - clk_cell
     - connection index, sampled with soc
   * - cell_out_valid
     - out
     - 1
     - clk_cell
     - egress beat valid
   * - cell_out_ready
     - in
     - 1
     - clk_cell
     - egress beat taken
   * - cell_out_data
     - out
     - 16
     - clk_cell
     - two cell bytes
   * - cell_out_soc
     - out
     - 1
     - clk_cell
     - first beat of a cell
   * - cell_out_conn
     - out
     - 6
     - clk_cell
     - connection index, valid with soc
   * - pkt_out_valid
     - out
     - 1
     - clk_pkt
     - packet beat valid
   * - pkt_out_ready
     - in
     - 1
     - clk_pkt
     - packet beat taken
   * - pkt_out_data
     - out
     - 16
     - clk_pkt
     - two packet bytes
   * - pkt_out_sop, pkt_out_eop
     - out
     - 1
     - clk_pkt
     - first and last beat of a packet
   * - pkt_out_odd
     - out
     - 1
     - clk_pkt
     - the last beat carries one byte, in [15:8]
   * - pkt_in_valid
     - in
     - 1
     - clk_pkt
     - packet beat valid
   * - pkt_in_ready
     - out
     - 1
     - clk_pkt
     - packet beat taken
   * - pkt_in_data
     - in
     - 16
     - clk_pkt
     - two packet bytes
   * - pkt_in_sop, pkt_in_eop
     - in
     - 1
     - clk_pkt
     - first and last beat of a packet
   * - pkt_in_odd
     - in
     - 1
     - clk_pkt
     - the eop beat carries one byte, in [15:8]
   * - ring_in_valid, ring_in_sof
     - in
     - 1
     - clk_ring
     - ring byte valid, first byte of a frame
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - ring byte
   * - ring_out_valid, ring_out_sof
     - out
     - 1
     - clk_ring
     - ring byte valid, first byte of a frame
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - ring byte
   * - scan_en, scan_mode
     - in
     - 1
     -
     - scan shift enable, test mode
   * - scan_in
     - in
     - 10
     -
     - scan chain inputs
   * - scan_out
     - out
     - 10
     -
     - scan chain outputs (0 in the RTL, driven once the chains are stitched)

Every output is driven from a register, and every input goes into a register or FIFO before any
logic. The parameter BUNDLES (16 to 48, default 16) sets the number of bundles. Bundle and
connection indices are 6 bits wide.


Transfers
=========

A beat is transferred on a rising edge at which valid and ready are both 1. Once valid is raised it
stays up, with stable data and flags, until the beat is transferred. Ready may change in any cycle.
The block keeps this rule on its outputs and expects the neighbors to keep it on its inputs. Only
a reset of the port's own domain drops valid without a transfer.

A port whose logic or FIFO side is in reset or in a crossing reset holds its ready (or valid) low.
cell_in_ready can go low between cells, when both ingress cell slots are full. Once the first beat
of a cell has been taken it stays 1 up to the last beat of that cell, unless a reset intervenes.


Cells
=====

A cell is 26 beats with the HEC already stripped:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - beat
     - bytes
     - flags
   * - 0
     - header bytes 0 and 1
     - soc = 1, conn valid
   * - 1
     - header bytes 2 and 3
     - soc = 0
   * - 2 to 25
     - payload bytes 2(k - 2) and 2(k - 2) + 1 on beat k
     - soc = 0

Payload byte 0 is the STF. The block does not interpret the four header bytes of an ingress cell
and takes the connection from cell_in_conn. A beat with soc = 1 always starts a new cell.

An egress cell has the same form. Its header bytes are the connection's ATM_HEADER register, and
cell_out_conn carries the connection index on beat 0.


AAL2 CPS formats
================

STF
---

The STF is {OSF[5:0], SN, P}, OSF in bits [7:2], SN in bit 1 and P in bit 0.

- P gives odd parity over the whole STF byte, so the byte holds an odd number of ones (OSF 0 with
  SN 0 gives 0x01, OSF 47 with SN 1 gives 0xBF).
- OSF 0 to 46 is the offset, in bytes after the STF, of the first CPS packet header that starts in
  this cell. OSF 47 means that no header starts in this cell. OSF 48 to 63 is an error.
- SN toggles from cell to cell of one connection.

CPS packet header
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - byte
     - contents
   * - 0
     - CID[7:0]
   * - 1
     - {LI[5:0], UUI[4:3]}
   * - 2
     - {UUI[2:0], HEC[4:0]}

The payload is LI + 1 bytes, so a minicell is LI + 4 bytes long. The block accepts LI 0 to 44
(minicells of 4 to 48 bytes). LI 45 to 63 is an LI overrun. CID 1 to 255 starts a minicell, and
CID 0 marks the rest of the cell as padding.

The HEC is a CRC-5 with generator x^5 + x^2 + 1 over the 19 bits CID[7:0], LI[5:0], UUI[4:0],
taken from CID[7] first. The register starts at 0 and there is no final inversion, so the HEC is
the remainder of M(x) x^5 modulo G(x). For example CID 0x08, LI 43, UUI 0 gives the header bytes
0x08 0xAC 0x13, and CID 0xFF, LI 44, UUI 31 gives 0xFF 0xB3 0xE2.

Padding is any byte from a CID 0 position to the end of the cell. Cells sent by the block are
padded with zero bytes.

Minicell extraction
-------------------

For each connection the block keeps the bytes held of a minicell that straddles cells, the SN of
the last accepted cell and whether the connection is in sync. After a reset, or after its
configuration is written, a connection is empty, which means out of sync and holding nothing.

A cell is processed in this order. The error cases are listed under Malformed input.

1. The cell of a disabled connection is dropped whole.
2. The STF is checked (parity and OSF).
3. If the connection is in sync, SN must be the inverse of the last SN. A connection out of sync
   accepts any SN.
4. If a minicell is held, R is the number of its bytes still to come, the rest of its header
   included. OSF must be min(R, 47). The first R bytes after the STF complete the minicell, and if
   R is over 47 the whole cell continues it.
5. Otherwise parsing starts at OSF, and the bytes before it are skipped. With OSF 47 the whole cell
   is skipped.
6. Each header is checked (HEC and LI). A minicell that ends inside the cell leaves whole. A
   minicell or header still open at the end of the cell is held for the next cell of the
   connection.
7. The connection is then in sync, and the SN of the cell is kept.

Each minicell goes to the bundle given by CONN_CFG of its connection. In the 100 MHz grade it
reaches the bundle multiplexer one core cycle later than in the 83.33 MHz grade, through a
register slice that keeps the full rate, so a packet leaves one core cycle (10 ns) later after
the minicell that closes it.


Bundle packets
==============

A bundle packet is an IPv4 and UDP packet without Ethernet framing. It starts on the first beat:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bytes
     - field
     - contents
   * - 0 to 19
     - IPv4 header
     - template words 0 to 4, with total length and header checksum patched
   * - 20 to 27
     - UDP header
     - template words 5 and 6, with UDP length patched and checksum 0
   * - 28 to 31
     - control word
     - {template word 7 bits [31:22], length [21:16], sequence number [15:0]}
   * - 32 on
     - payload
     - entries of [connection byte] [minicell], 1 to 512 bytes in total

- An entry is the connection byte {2'b00, conn[5:0]} and the minicell (header and payload) of L
  bytes, L + 1 bytes in all (5 to 49 bytes). Entries follow in the order in which the extractor
  completed their minicells. Connections in one bundle may use the same CID.
- Total length is 32 + payload bytes, and UDP length is 12 + payload bytes.
- Header checksum is the inverse of the 16-bit ones'-complement sum (end-around carry) of the
  checksum base (template word 7 bits [15:0]) and the total length.
- The UDP checksum is sent as 0.
- The length field (control word bits [21:16], bits 10 to 15 in the pseudowire control word's own
  numbering) is 4 + payload bytes, the control word and the payload, when that is below 64, and 0
  otherwise. Payloads of 5 to 59 bytes give 9 to 63, and payloads of 60 to 512 bytes give 0.
  Template word 7 bits [21:16] are not sent. Release 1.1 sends template word 7 bits [31:16] whole
  in control word bits [31:16].
- The sequence number is a 16-bit counter per bundle, wrapping at 16 bits. A packet takes its
  number when the builder grants it, and the counter then advances by 1. The counter is 0 after
  rst_core_n and after every BUNDLE_CFG write with bit 31 set, the write to a bundle that is
  already enabled included. The next packet granted after such a write carries 0, also one that
  was closed before the write.

A bundle's packets leave in the order in which they were closed. Among bundles with a closed
packet, the builder grants round-robin in increasing bundle order, with the pointer advanced on
every grant, and sends the granted packet whole before the next grant.

Bundle close
------------

An open packet closes for any of these reasons:

- Size. An entry that would take the payload past 512 bytes closes the packet first and starts a
  new one. A payload of exactly 512 bytes closes at once.
- Timer. BUNDLE_TIMEOUT ticks after the first entry of the packet. The first entry falls anywhere
  within a tick and the deadlines are scanned one bundle per core cycle, so the close comes between
  BUNDLE_TIMEOUT - 1 and BUNDLE_TIMEOUT tick periods after the first entry, plus up to BUNDLES core
  cycles, unless 32 closed packets are waiting (below).
- Pool pressure. When fewer than BUNDLES + 8 pages are free and the closed packets hold fewer than
  8 pages that the builder has not yet freed, the open bundle that holds the most pages closes
  (the lowest index on a tie). At most one such close happens per cycle. The rule reads registered
  counts. The largest bundle is picked from page counts three or four core cycles old, so a page
  taken in the same cycle or just before is not counted, and at a tie the block can close a
  higher-numbered bundle whose count does not yet include the page just taken. A close's pages
  join the count of closed pages two core cycles after the close, so one more pool close than
  the rule gives can follow it.
- Disable. A write of 0 to the bundle's enable closes its open packet, and the packet is still
  sent. This close counts in none of the close counters.

At most 32 closed packets wait for the builder, not counting the packet that it is sending. While
32 wait, a close waits for the builder to take one, and so does an entry that needs a close first.
A timer close also waits, past the window given above. Back pressure reaches
cell_in_ready while pages may still be free, and PAGE_WAITS does not count it.

The pages that an entry needs from the 128-page pool are taken at its header. An entry that finds
too few free pages waits and counts PAGE_WAITS, and no close ever falls inside an entry. While the
MAC takes packets, the reserve keeps these waits away.

Packet beats
------------

Both packet ports carry two bytes per beat, with sop on the first beat and eop on the last. A last
beat that carries one byte has odd = 1, with the byte in [15:8] and no data in [7:0]. odd has
meaning only on the eop beat. An egress packet is 33 to 544 bytes (17 to 272 beats).


Reverse path
============

The matcher checks each ingress packet in this order: IPv4 version 4, IHL 5, protocol 17, header
checksum (the ones'-complement sum of the ten header words must be 0xFFFF), at least 32 bytes
received and an IPv4 total length of at least 32, and a UDP destination port equal to MATCH_CFG of an enabled bundle. No other field is checked. The
packet is then parsed up to its IPv4 total length, and bytes after it (Ethernet padding) are
ignored. The 4-byte control word is skipped, and the entries that follow are split into minicells.
Each minicell's HEC, CID and LI are checked (CID 0 would read as padding in a cell, so it counts
as a header error), and a minicell is passed on to its connection only when all of its bytes have
arrived.

cell_packer builds one cell at a time per connection:

- The bytes of each minicell follow those of the previous one. When the 47 bytes after the STF are
  full, the cell is sent and the rest of the minicell continues in the next cell of the connection.
- OSF is the number of bytes of the minicell continued from the previous cell (0 if none, 47 if it
  fills the whole cell).
- SN is 0 in the first cell after rst_core_n or after any PACK_CFG write of the connection, and
  toggles with every cell sent on the connection. P gives odd parity.
- CU_TIMEOUT ticks after the first byte enters an empty cell, the cell is sent with the rest padded
  with zero bytes. The first byte falls anywhere within a tick, and the deadline scan visits each
  connection once in 64 cycles at the least and reads the start stamps on the store's port 1 only
  in cycles that sending leaves free. The timer therefore expires between CU_TIMEOUT - 1 and
  CU_TIMEOUT tick periods after the first byte, plus up to 128 core cycles. An expired timer takes
  the send engine as soon as it is free, ahead of every full cell waiting to be sent except the
  connection's own, whatever minicells are being packed. Only a minicell of the same connection
  that is being packed is finished first. The padded cell is therefore at most the sixth cell to
  start on cell_out after the expiry, behind at most four cells of other connections (those
  already in the egress FIFO, the output queue or the send engine) and the connection's own full
  cell. With cell_out_ready held at 1 its last beat leaves within 156 clk_cell cycles of the
  expiry, plus the path from the send engine to the port. A cell that the engine takes is
  written into the egress FIFO 18 core cycles later (a cycle more for each ATM_HEADER access in
  between), and its first beat is on cell_out at most
  6 clk_cell cycles after that (the FIFO's synchronizer, with a cycle for its capture, the FIFO's
  output register and two registers in cell_tx). The path is therefore at most 370 ns at
  83.33 MHz and 335 ns at 100 MHz. Expired
  timers wait in the order in which the scan finds them and are taken one at a time, so a timer
  is never passed over by one that ran out more than 128 core cycles after it. While timers wait,
  the take of the one before counts as the expiry of the next. The timeout in force when
  the first byte arrives holds for that cell. A padded cell holds only whole minicells, with at its
  start the tail of a minicell continued from the previous cell.
- The header bytes come from ATM_HEADER of the connection.


Ring
====

A frame is 9 bytes on 9 consecutive clk_ring cycles with ring_*_valid = 1, and ring_*_sof = 1 on
byte 0 only.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - contents
   * - B0
     - opcode, 0x01 for a write and 0x02 for a read. Any other value is not an access
   * - B1
     - node address, 0x01 for this block
   * - B2, B3
     - register address [15:8], [7:0]
   * - B4 to B7
     - data [31:24] to [7:0]
   * - B8
     - status, sent as 0x00 by the master

Every byte, with its valid and sof, leaves ring_out exactly 16 clk_ring cycles after it entered
ring_in, whether or not the frame is for this block. The node changes only B4 to B7 of a read that
it performs (replaced by the read data) and B8 of a frame addressed to it:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - status
     - meaning
   * - 0x01
     - done. The write was performed, or B4 to B7 carry the read data.
   * - 0x02
     - refused because the core or the ring crossing is in reset. The access is not performed.
   * - 0x03
     - refused because the previous access has not finished. The access is not performed.

A refused frame's other bytes pass unchanged. The decision is taken when B3 of a read arrives and
when B7 of a write arrives. The read data is back within 13 clk_ring cycles, before B4 leaves the
node. A frame for another node, with another opcode, or cut short before its decision point (fewer
valid bytes before the next sof or a gap) passes unchanged and is not performed. A frame cut short
after its decision point has been performed, and only the bytes that arrived leave the node.

In the 100 MHz grade a register access of a unit spends two more core cycles in the core, because
the configuration bus registers each request and each answer once more on the way (20 ns, while
the shorter core cycle saves about 2 ns in every other core cycle of the access). The read data is
still back well within the 13 clk_ring cycles, and the bench's ring runs pass at 10 ns.

Addresses 0xF000 to 0xFFFF are served by the node itself on clk_ring. They work while the core is
in reset and are never refused. Bit 0 of RING_STATUS (0xF000) records that the core was reset.
It is sticky, set while the ring crossing is in reset (after rst_core_n and also after
rst_ring_n), and cleared by writing 1. Bit 1 shows that the crossing is in reset now.


Registers
=========

Registers are 32 bits wide at 16-bit addresses, and the unit is selected by address bits [15:12].
Bits not listed read 0 and ignore writes. An unmapped address in a unit's range reads 0 and ignores
writes, and so do units 6 to 14. Writes to read-only registers are ignored. Every counter is 16
bits, saturates, and is cleared by rst_core_n. Reset values are those after rst_core_n (RING_STATUS
after rst_ring_n). Memory words have no reset value and must be written before the bundle or
connection that uses them is enabled.

Global (cfg_bus)
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ID
     - R
     - 0x414D0001
     - block identity
   * - 0x0001
     - TICK_DIV
     - RW
     - 83
     - [15:0] a tick every TICK_DIV + 1 core cycles (1.008 us at reset)

Minicell extractor
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x1000 + c
     - CONN_CFG[c]
     - RW
     - 0
     - c = 0 to 63. [31] enable, [5:0] bundle. Any write empties the connection
   * - 0x1100
     - CELLS_IN
     - R
     - 0
     - whole cells received, those then dropped for a disabled connection or a bad STF included.
       A cut cell is not counted
   * - 0x1101
     - CELLS_DROPPED
     - R
     - 0
     - cells of disabled connections
   * - 0x1102
     - STF_ERRORS
     - R
     - 0
     - cells with a bad STF
   * - 0x1103
     - SN_ERRORS
     - R
     - 0
     - cells with an unexpected SN
   * - 0x1104
     - OSF_ERRORS
     - R
     - 0
     - cells whose OSF does not match the held minicell
   * - 0x1105
     - HDR_ERRORS
     - R
     - 0
     - minicell headers with a bad HEC or LI
   * - 0x1106
     - MINICELLS_OUT
     - R
     - 0
     - minicells passed to bundle_mux

Bundle multiplexer
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x2000
     - BUNDLE_TIMEOUT
     - RW
     - 1000
     - [15:0] ticks from first entry to timer close
   * - 0x2100
     - CLOSE_SIZE
     - R
     - 0
     - packets closed by size
   * - 0x2101
     - CLOSE_TIMER
     - R
     - 0
     - packets closed by timer
   * - 0x2102
     - CLOSE_POOL
     - R
     - 0
     - packets closed under pool pressure
   * - 0x2103
     - MC_DROPPED
     - R
     - 0
     - minicells for a disabled bundle
   * - 0x2104
     - FREE_PAGES
     - R
     - 128
     - free pages now
   * - 0x2105
     - MIN_FREE_PAGES
     - R
     - 128
     - fewest free pages since reset
   * - 0x2106
     - PAGE_WAITS
     - R
     - 0
     - cycles in which an append waited for a page
   * - 0x2200 + b
     - BUNDLE_CFG[b]
     - RW
     - 0
     - b = 0 to BUNDLES - 1. [31] enable

A bundle index of BUNDLES or more can never be enabled, so minicells for it count in MC_DROPPED.

Packet builder
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x3000 + 8b + w
     - TEMPLATE[b][w]
     - RW
     - none
     - b = 0 to 63, w = 0 to 7 (0x3000 to 0x31FF). Template words below
   * - 0x3400
     - PACKETS_OUT
     - R
     - 0
     - packets built

Bundle matcher
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x4000 + b
     - MATCH_CFG[b]
     - RW
     - 0
     - b = 0 to BUNDLES - 1. [31] enable, [15:0] UDP destination port
   * - 0x4100
     - PKT_DROPPED
     - R
     - 0
     - packets failing the IPv4 or length checks
   * - 0x4101
     - PORT_MISSES
     - R
     - 0
     - packets whose port matches no enabled bundle
   * - 0x4102
     - BAD_ENTRY
     - R
     - 0
     - connection bytes of 64 or more
   * - 0x4103
     - HDR_ERRORS
     - R
     - 0
     - minicell headers with a bad HEC or LI
   * - 0x4104
     - CUT_MINICELLS
     - R
     - 0
     - minicells cut short by eop or the total length

Two enabled entries with the same port behave as one, because the connection of every minicell
comes from its connection byte.

Cell packer
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x5000 + c
     - PACK_CFG[c]
     - RW
     - 0
     - c = 0 to 63. [31] enable. Any write empties the partial cell
   * - 0x5100
     - CU_TIMEOUT
     - RW
     - 200
     - [15:0] ticks from the first byte of a cell to its padded send
   * - 0x5200 + c
     - ATM_HEADER[c]
     - RW
     - none
     - header bytes of the connection's cells, [31:24] first. Kept in the partial-cell store and
       read back from it
   * - 0x5300
     - CELLS_OUT
     - R
     - 0
     - cells sent
   * - 0x5301
     - CELLS_PADDED
     - R
     - 0
     - cells sent by the CU timer
   * - 0x5302
     - MC_DROPPED
     - R
     - 0
     - minicells for a disabled connection

Ring node
---------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0xF000
     - RING_STATUS
     - R, W1C
     - 0
     - [0] core reset seen, [1] core crossing in reset now

Bit 0 is set in the cycles after rst_ring_n ends, while the crossing finishes its reset, so the
first read after rst_ring_n returns it as 1.


Template words
==============

Software writes eight words per bundle. The builder patches the fields marked below and sends the
others as written.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - word
     - bits [31:16]
     - bits [15:0]
   * - 0
     - version, IHL, TOS
     - total length (patched)
   * - 1
     - identification
     - flags, fragment offset
   * - 2
     - TTL, protocol
     - header checksum (patched)
   * - 3
     - source address [31:16]
     - source address [15:0]
   * - 4
     - destination address [31:16]
     - destination address [15:0]
   * - 5
     - UDP source port
     - UDP destination port
   * - 6
     - UDP length (patched)
     - UDP checksum (sent as 0)
   * - 7
     - control word bits [31:22] (bits [21:16] are not sent)
     - checksum base

The checksum base is the 16-bit ones'-complement sum of the IPv4 header words with the total
length and checksum fields taken as 0. Software computes it.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - Ring access to the template store and a builder read of template port 0 in one cycle
     - The builder's read goes first. The ring access waits in a one-word buffer and completes
       within 4 cycles.
   * - Template write for an enabled bundle
     - Software disables the bundle and lets its queued packets leave first. Otherwise a packet
       may carry a mix of old and new words.
   * - Size, pool-pressure and timer close of one bundle in one cycle
     - The bundle closes once. The close counts in CLOSE_SIZE if the size reason holds, else in
       CLOSE_POOL, else in CLOSE_TIMER.
   * - Closes of different bundles in one cycle
     - Each packet joins its own bundle's queue. The order among bundles is free.
   * - Page allocation and page free in one cycle
     - Both take effect, and FREE_PAGES moves by the difference.
   * - Header of the next cell of the connection being parsed
     - Served from the live state without a bubble.
   * - Header for a connection whose save is in flight (cells A, B, A)
     - Served from the save buffer without a bubble, with the same result as after the save.
   * - CONN_CFG write while traffic runs
     - The connection is emptied (live state, save buffer entry and pending save dropped) and its
       next cell starts out of sync. A minicell of a cell in progress on that connection may or
       may not still reach its bundle, and one that does is whole. Minicells already passed on
       keep their old bundle.
   * - BUNDLE_CFG write while traffic runs
     - Disabling closes the open packet, and queued packets are still sent. Later minicells are
       dropped. Every write with bit 31 set restarts the sequence number at 0, also on a bundle
       that is already enabled, and the next packet granted carries 0.
   * - MATCH_CFG write while traffic runs
     - A packet sees the table as it is when its UDP destination port is compared. A packet in
       progress may see the old or the new entry.
   * - PACK_CFG write while traffic runs
     - The partial cell is emptied and every write restarts SN at 0. The rest of a minicell being
       packed for that connection when the write is performed is dropped with the partial cell and
       counted in no counter. A cell that the minicell has already filled is sent, and so are the
       cells in the egress FIFO.
   * - ATM_HEADER write
     - Allowed only while the connection is disabled. Otherwise the header of a cell sent at that
       time is undefined.
   * - BUNDLE_TIMEOUT or CU_TIMEOUT write
     - Applies to packets and cells whose timer starts after the write. Running timers keep their
       deadline.
   * - TICK_DIV write
     - The tick period in progress may end at the old or the new length. Later ticks follow the new
       value, and running timers count ticks of the new length.
   * - Counter read while the counter changes
     - Returns the old or the new value.
   * - Back-to-back ring frames for this node
     - Each is decided on its own. An access to a core register is busy from its decision for 19
       clk_ring cycles after a read's decision and 15 after a write's, and longer while the core's
       answer is still crossing back. A frame for a core register whose decision comes while the
       previous performed access is busy gets 0x03 and is not performed. Refused frames and
       ring-local accesses (0xF000 to 0xFFFF) do not count as previous accesses, and ring-local
       frames are never refused. How long the core's answer takes depends on the clocks' phases,
       so the master repeats refused frames.


Resets
======

After a reset ends, the ports that it held stay held until the crossing handshake has finished,
which takes several cycles of the slower clock. An access in the first cycle after a reset
therefore waits for ready. A reset shorter than its minimum length is not specified.

.. list-table::
   :header-rows: 1
   :widths: 13 10 42 35

   * - reset
     - minimum
     - at the ports
     - state after
   * - rst_core_n
     - 320 ns
     - cell_in_ready and pkt_in_ready 0. A cell_out beat already presented stays until taken, and
       the rest of that cell is not sent. pkt_tx sends the beat it holds with eop = 1 and odd as its
       bytes say, so the packet is shorter than its total length. Frames for the core get status
       0x02, and RING_STATUS reads 0x3
     - all core registers at reset values, every connection and bundle disabled, all 128 pages free,
       all cells and packets inside the block lost. Ingress beats up to the next soc or sop are
       taken and discarded
   * - rst_cell_n
     - 206 ns
     - cell_in_ready 0 and cell_out_valid 0 at once, so a cell on either port is cut
     - every connection of the extractor empty and out of sync. Cells in both cell FIFOs and the
       one being written into the egress FIFO lost. Partial cells of the packer kept, and the
       cells that it has filled or read out of its store but not begun to write into the egress
       FIFO are sent after the reset
   * - rst_pkt_n
     - 128 ns
     - pkt_in_ready 0 and pkt_out_valid 0 at once, so a packet on either port is cut without eop
     - the egress packet in progress lost, with its pages freed and its sequence number used. The
       ingress packet in progress and its partial minicell lost. Queued packets sent afterwards
   * - rst_ring_n
     - 320 ns
     - ring_out_valid, ring_out_sof and ring_out_data 0 until the first byte after the reset has
       crossed the node, ring_in ignored, and frames inside the node are lost. ring_in is also
       ignored at the first two clk_ring edges after the reset ends, so a frame that starts there
       loses its first bytes and the rest leave without sof
     - core registers and traffic unchanged. RING_STATUS bit 0 set. Whether an access whose frame
       was lost had been performed is not specified

Resets may overlap in any order, and each must still meet its own minimum length.


Malformed input
===============

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - input
     - action
     - counter
   * - cell beats before the first soc, or after the 26th beat and before the next soc
     - taken and discarded
     - none
   * - soc before the 26th beat of a cell
     - the cut cell is discarded and the new one starts
     - none
   * - cell of a disabled connection
     - cell dropped
     - CELLS_DROPPED
   * - STF with even parity, or OSF 48 to 63
     - cell dropped, held minicell discarded, connection out of sync
     - STF_ERRORS
   * - SN equal to the last SN, connection in sync
     - held minicell discarded, parsing from OSF
     - SN_ERRORS
   * - OSF other than min(R, 47) while a minicell is held
     - held minicell discarded, parsing from OSF
     - OSF_ERRORS
   * - minicell header with a bad HEC, or LI 45 to 63
     - minicell and rest of the cell dropped, connection out of sync
     - HDR_ERRORS (0x1105)
   * - minicell for a disabled bundle
     - minicell dropped
     - MC_DROPPED (0x2103)
   * - packet beats before the first sop
     - taken and discarded
     - none
   * - sop inside a packet
     - the old packet ends there and is checked as a short packet
     - as below
   * - IPv4 version not 4, IHL not 5, protocol not 17, bad header checksum, fewer than 32 bytes
       received, or an IPv4 total length below 32
     - packet dropped
     - PKT_DROPPED
   * - UDP destination port of no enabled bundle
     - packet dropped
     - PORT_MISSES
   * - connection byte of 64 or more
     - rest of the packet dropped
     - BAD_ENTRY
   * - minicell header with a bad HEC, CID 0, or LI 45 to 63, in a packet
     - rest of the packet dropped
     - HDR_ERRORS (0x4103)
   * - minicell cut short by eop or by the total length, also where its header is cut after a CID
       of 0 or an LI of 45 to 63 has arrived, and an entry cut right after its connection byte
     - minicell dropped
     - CUT_MINICELLS only
   * - bytes after the IPv4 total length
     - ignored
     - none
   * - minicell for a disabled connection of the packer
     - minicell dropped
     - MC_DROPPED (0x5302)
   * - ring frame for another node, with another opcode, or cut short before its decision point
     - passed unchanged, not performed
     - none
