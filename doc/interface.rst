Jarrah-ERU interface specification
==================================

Jarrah-ERU rewrites the PPPoE session headers of one 400GbE port group. Upstream
frames arrive from subscribers with a PPPoE session header. They are looked up by
source MAC, session ID and VLAN IDs and leave as plain Ethernet. Downstream frames
arrive as plain Ethernet with a context index from route lookup and leave with the
PPPoE/PPP header inserted. A frame that cannot be rewritten leaves unmodified,
marked for the host with a reason code. Tables are maintained over AHB-Lite.

This document gives what is seen at the ports and registers. The pipeline and the
physical design are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk_core``
     - core clock, 1.0 GHz. Every port but the AHB-Lite slave is synchronous to it.
   * - ``rst_core_n``
     - core reset, active low, asynchronous to both clocks.
   * - ``clk_ahb``
     - fabric clock, 400 MHz, asynchronous to ``clk_core``. It may stop while
       ``rst_core_n`` is high and no transfer or command is in progress.
       Traffic does not depend on it.
   * - ``ahb_hresetn``
     - AHB-Lite HRESETn, active low, asserted and released in step with ``clk_ahb``.

Core reset
~~~~~~~~~~

``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles and at least
8 ``clk_ahb`` cycles (20 ns with both clocks at speed). Shorter pulses have an
undefined effect. While it is low, and until the table initialization has ended:

- ``in_ready`` and ``out_valid`` are low from the fourth ``clk_core`` edge after
  ``rst_core_n`` falls. Every frame in flight is discarded, including one that has partly
  left on the egress bus. The receiver of the egress bus must be reset with the
  slice.
- The AHB-Lite slave keeps running. From the fourth ``clk_ahb`` edge after
  ``rst_core_n`` falls, ``STATUS.READY`` reads 0 and every command write is
  refused. A command accepted before then ends as carried out or as aborted. A command that was pending is dropped, ``STATUS.PENDING``
  clears and ``STATUS.ABORTED`` is set. From the same edge a dropped command's
  PENDING reads 0 and ABORTED 1 (for an AHB reset at the same time, see AHB
  reset). Such a command may or may not have been applied.

After ``rst_core_n`` rises the core leaves reset within 6 ``clk_core`` cycles and
then writes the all-zero codeword to every key and context word (the table
initialization, 2,048 cycles). ``in_ready`` rises when it ends, between 2,048
and 2,056 ``clk_core`` cycles after ``rst_core_n`` rises. ``STATUS.READY`` reads
1 from the fourth ``clk_ahb`` edge after the ``clk_core`` edge at which
``in_ready`` rises. After initialization
every key is invalid and every context has action 0, so every upstream frame
goes to the host as an unknown session and every downstream frame as disabled.

AHB reset
~~~~~~~~~

``ahb_hresetn`` must stay low for at least 2 ``clk_ahb`` cycles. It resets the
AHB-Lite slave's registers (``STATUS.ABORTED``, ``STATUS.REFUSED``, ``WDATA0``
to ``WDATA3``, ``WCHECK``, ``RDATA0`` to ``RDATA3``, ``RCHECK``) and its bus
state. ``ahb_hreadyout`` is high during and after the reset. The slave accepts a
transfer in the first cycle after ``ahb_hresetn`` rises.

An AHB reset never reaches the core. A command that was pending when it came is
completed: ``STATUS.PENDING`` still reads 1 until the command ends, and a read
command still delivers its data to ``RDATA`` and ``RCHECK``. PENDING of a
command that ends during an AHB reset, or in the three ``clk_ahb`` cycles after
it, falls at the fourth ``clk_ahb`` edge after ``ahb_hresetn`` rises. Traffic is
not affected.

Both resets together, with ``ahb_hresetn`` low at the fourth ``clk_ahb`` edge
after ``rst_core_n`` falls, behave as a core reset followed by an AHB reset. A
core reset that drops a command during an AHB reset, or in the three
``clk_ahb`` cycles after one, leaves ABORTED at 0.

Segment bus
-----------

Ingress and egress carry frames as 64-byte segments under valid/ready flow
control. A segment is transferred at a rising edge of ``clk_core`` where both
valid and ready are high.

.. list-table::
   :header-rows: 1

   * - ingress
     - egress
     - width
     - meaning
   * - ``in_valid``
     - ``out_valid``
     - 1
     - a segment is offered
   * - ``in_ready`` (out)
     - ``out_ready`` (in)
     - 1
     - the receiver takes it
   * - ``in_sop``
     - ``out_sop``
     - 1
     - first segment of a frame
   * - ``in_eop``
     - ``out_eop``
     - 1
     - last segment of a frame (a one-segment frame has both)
   * - ``in_empty``
     - ``out_empty``
     - 6
     - unused bytes at the end of a last segment
   * - ``in_data``
     - ``out_data``
     - 512
     - byte 0, first on the wire, in bits 511:504; byte k in bits 511-8k:504-8k
   * - ``in_dir``
     - 
     - 1
     - with ``in_sop``: 0 upstream (decapsulate), 1 downstream (encapsulate)
   * - ``in_ctx``
     - 
     - 11
     - with ``in_sop``: context index of a downstream frame
   * - 
     - ``out_host``
     - 1
     - the frame goes to the host, unmodified
   * - 
     - ``out_reason``
     - 4
     - why it goes to the host (0 when ``out_host`` is 0)
   * - 
     - ``out_ctx``
     - 11
     - context index of the frame

Rules for the ingress source:

- Every frame starts with ``in_sop`` and ends with ``in_eop``, and segments of
  one frame are not interleaved with another's. Frames are 1 to 16,383 bytes
  long and carry no FCS.
- ``in_empty`` is read only with ``in_eop``. ``in_dir`` and ``in_ctx`` are read
  only with ``in_sop``.
- The source need not hold a segment while ``in_ready`` is low. ``in_ready``
  comes from a register and may fall in any cycle.

Guarantees of the egress bus:

- Once ``out_valid`` is high, it and every other egress output hold their values
  until the segment is taken.
- ``out_empty`` is 0 on every segment but a last one. Unused bytes of a last
  segment have undefined values.
- ``out_host``, ``out_reason`` and ``out_ctx`` carry the frame's values on every
  one of its segments.
- Frames leave in the order in which they came in, one segment per transfer.

``out_ready`` may change in any cycle. The slice registers it before use.

Frame processing
----------------

Parsing
~~~~~~~

Offsets are in bytes from the start of the frame. Bytes 0 to 5 hold the
destination MAC and bytes 6 to 11 the source MAC. The parser reads a type at
offset 12. When it is 0x8100 or 0x88A8, a tag follows: its TCI is the next two
bytes (VID in the low 12 bits) and the next type is read 4 bytes further on. At
most two tags are parsed, so the type at offset 12 + 4n, with n the tag count,
is taken as the EtherType even when it is a TPID.

An upstream frame must carry a PPPoE session header at offset p = 14 + 4n:

.. list-table::
   :header-rows: 1

   * - offset
     - field
     - required value
   * - 12 + 4n
     - EtherType
     - 0x8864
   * - p
     - version and type
     - 0x11
   * - p + 1
     - code
     - 0x00
   * - p + 2
     - session ID
     - 
   * - p + 4
     - PPPoE length
     - not checked
   * - p + 6
     - PPP protocol
     - 0x0021 (IPv4) or 0x0057 (IPv6)

Its L3 packet starts at p + 8. A downstream frame's L3 packet starts at 14 + 4n,
and its EtherType must be 0x0800 (IPv4) or 0x86DD (IPv6).

The L3 length is the IPv4 total length (bytes 2 and 3 of the L3 packet), or the
IPv6 payload length (bytes 4 and 5) plus 40. It is 17 bits wide.

The required length R is the end of the last field that the parser reads:
14 plus 4 for each tag found; for an upstream frame with EtherType 0x8864, the
PPP protocol's end (p + 8); for an IP frame, the end of the L3 length field (L3
start plus 4 for IPv4, plus 6 for IPv6). An upstream frame is an IP frame when its
EtherType is 0x8864 and its PPP protocol 0x0021 or 0x0057, whatever its version
and code. A frame shorter than R is too short.
Only a one-segment frame can be too short, because R never exceeds 36. Bytes past
the end of a frame never change the outcome.

Outcome and reason codes
~~~~~~~~~~~~~~~~~~~~~~~~

The first row that applies decides the outcome. A frame with a reason goes to
the host unmodified, with ``out_host`` = 1.

.. list-table::
   :header-rows: 1

   * - reason
     - name
     - condition
   * - 5
     - too short
     - the frame is shorter than its required length
   * - 4
     - fixed field
     - upstream: EtherType, version and type, or code differs from the table above
   * - 2
     - not IP
     - upstream: PPP protocol other than 0x0021 and 0x0057; downstream: EtherType
       other than 0x0800 and 0x86DD
   * - 6
     - table error
     - upstream: one of the four key words of the bucket is uncorrectable;
       either direction: one of the four context words of the frame's context
       is uncorrectable
   * - 1
     - unknown session
     - upstream: no valid key of the bucket matches
   * - 7
     - disabled
     - the context's forward bit (action bit 0) is 0
   * - 3
     - MTU
     - downstream: the L3 length exceeds the context's MTU
   * - 0
     - none
     - the frame is rewritten and ``out_host`` is 0

A downstream frame's context is the one at ``in_ctx``. An upstream frame's
context is the one named by its matching key. Reason codes 8 to 15 are not
used.

``out_ctx`` is the downstream frame's ``in_ctx``, with or without a reason. For an
upstream frame it is the matching key's context index when ``out_host`` is 0, and
0 otherwise.

Upstream rewrite
~~~~~~~~~~~~~~~~

The output frame holds bytes 0 to 11 unchanged, then the received tags unchanged
when the context's keep-tags bit (action bit 1) is 1 and no tags otherwise, then
EtherType 0x0800 for PPP protocol 0x0021 or 0x86DD for 0x0057, then every byte
from the L3 start to the end of the frame. It is 8 bytes shorter than the input,
and a further 4n bytes shorter when the tags are dropped.

Downstream rewrite
~~~~~~~~~~~~~~~~~~

The output frame holds the context's peer MAC in bytes 0 to 5 and the received
source MAC in bytes 6 to 11. The context's tags follow, m of them (a tag count of
3 counts as 2), outer tag first, each as its TPID (0x8100 when the TPID bit is
0, 0x88A8 when it is 1) and its TCI. The received tags are dropped. Then come
EtherType 0x8864, version and type 0x11, code 0x00, the context's session ID, a
PPPoE length of L3 length + 2, PPP protocol 0x0021 for EtherType 0x0800 or 0x0057
for 0x86DD, and every byte from the received L3 start to the end of the frame.
The output is 8 + 4m - 4n bytes longer than the input.

A frame whose L3 length disagrees with the bytes that it carries (padding, or a
cut packet longer than 64 bytes) is rewritten all the same. The MTU compare and
the PPPoE length use the L3 length only.

Lookup tables
-------------

Hash
~~~~

The key message is 88 bits: source MAC (48), session ID (16), outer VID (12) and
inner VID (12), in that order, most significant bit first. A missing tag counts
as VID 0, so an untagged frame and a frame tagged with VID 0 share keys. The
CRC-32 of the message uses the generator polynomial 0x04C11DB7 in the
polynomial-division form of Kemnitz, *Test und Verlässlichkeit*, H4, section 4.6:
the 32-bit register starts at 0xFFFFFFFF, each message bit is added to the
register's top bit to form the feedback, the register shifts left and takes the
generator where the feedback is 1. There is no bit reflection and no final
inversion. The bucket is CRC bits 8:0. The all-zero message gives 0xC8721E29,
bucket 41; MAC 02:00:00:00:00:01, session 0x1234, outer VID 100 and inner VID 200
give 0x6A151D04, bucket 260.

The table holds 512 buckets of 4 ways, 2,048 keys, with no overflow store. Software
places sessions so that no bucket needs a fifth way. Because the bucket bits
depend on all 16 session ID bits with rank 9, a gateway that assigns session IDs
can reach each of the 512 buckets from any MAC and VIDs by its choice of session
ID alone. It picks an ID whose bucket has a free way.

SEC-DED codes
~~~~~~~~~~~~~

Key words use a (108,100) code and context words a (39,32) code, both a Hamming
code extended by an overall parity bit, built as in Kemnitz, *Test und
Verlässlichkeit*, H4, section 4.7. For k data bits and r Hamming check bits
(r = 7 for keys, 6 for contexts):

- Hamming positions 1 to k + r are numbered. Check bit q_i stands at position
  2^i. Data bits d_0 to d_(k-1) fill the other positions in rising order, so d_0
  is at position 3, d_1 at 5, d_2 at 6, d_3 at 7 and d_4 at 9.
- q_i is the exclusive OR of the data bits whose position has bit i set.
- The parity bit p is the exclusive OR of every data and check bit, so that the
  whole word has even parity.
- A stored word is {p, q_(r-1) ... q_0, d_(k-1) ... d_0}, data in the low bits.

On a read the syndrome s is the stored check bits XOR the check bits recomputed
from the stored data, read as a position number, and e is the parity of the whole
stored word. With e = 0 and s = 0 the word is correct. With e = 1 a single bit is
in error: position s is inverted (s = 0 names the parity bit), and a position
beyond k + r makes the word uncorrectable. With e = 0 and s not 0 the word is
uncorrectable. Correction is silent. The all-zero word is a valid codeword.

Key word
~~~~~~~~

Each key SRAM word holds a 108-bit codeword in bits 107:0. Bits 127:108 are
written as 0 and not read.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 107
     - parity bit
   * - 106:100
     - check bits q_6 to q_0
   * - 99:52
     - source MAC
   * - 51:36
     - session ID
   * - 35:24
     - outer VID
   * - 23:12
     - inner VID
   * - 11
     - valid
   * - 10:0
     - context index

A key matches a frame when it is valid and its MAC, session ID and both VIDs
equal the frame's. When several ways match, the lowest way wins.

Context
~~~~~~~

A context is 128 data bits C[127:0], kept as four (39,32) words at one index:
word k holds C[32k+31:32k].

.. list-table::
   :header-rows: 1

   * - bits of C
     - field
   * - 127:80
     - peer MAC
   * - 79:64
     - session ID
   * - 63:62
     - tag count (0 to 2; 3 counts as 2)
   * - 61
     - outer tag TPID bit (0: 0x8100, 1: 0x88A8)
   * - 60:45
     - outer tag TCI
   * - 44
     - inner tag TPID bit
   * - 43:28
     - inner tag TCI
   * - 27:14
     - MTU in bytes, compared with the L3 length
   * - 13:10
     - action: bit 0 forward, bit 1 keep tags upstream, bits 3:2 reserved and
       ignored
   * - 9:0
     - reserved, written as 0

A context with one tag uses the outer tag fields.

AHB-Lite slave
--------------

The slave answers every transfer with zero wait states. Only word transfers
(``ahb_hsize`` = 2) are supported: any other size gets an ERROR response and has
no effect. ``ahb_haddr`` bits 1:0 are ignored. An ERROR response takes the two
cycles that AHB-Lite prescribes. Addresses not in the map read as 0 and ignore
writes, with an OKAY response, and so do writes to read-only registers. A
command write in whose data phase ``ahb_hresetn`` is low may or may not be
accepted, and ``STATUS.PENDING`` shows which.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
     - reset
     - contents
   * - 0x00
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 READY (read only), bit 1 PENDING (read only), bit 2 ABORTED, bit 3
       REFUSED, bit 4 reserved (reads 0), others 0
   * - 0x04
     - ``COMMAND``
     - write only, reads 0
     - 
     - bits 1:0 opcode, bit 2 raw, bits 5:4 way, bits 26:16 index. Other bits
       are ignored, and so are bits 26:25 of a key command, the way bits of a
       context command and the raw bit of a read.
   * - 0x10 to 0x1C
     - ``WDATA0`` to ``WDATA3``
     - read and write
     - 0
     - write data
   * - 0x20
     - ``WCHECK``
     - read and write
     - 0
     - bits 27:0, check bits for a raw write. Bits 31:28 read 0.
   * - 0x30 to 0x3C
     - ``RDATA0`` to ``RDATA3``
     - read only
     - 0
     - read data of the last read command
   * - 0x40
     - ``RCHECK``
     - read only
     - 0
     - bits 27:0, check bits of the last read command. Bits 31:28 read 0.

READY is 1 when the core is out of reset and its table initialization has
ended. PENDING is 1 from the accepted command write until the command has been
carried out. ABORTED is set when a core reset drops a pending command. REFUSED is
set when a command write is refused. A bit that is set in the ``clk_ahb`` cycle
of a write that clears it stays set.

Table commands
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - index
     - data
   * - 0
     - key write
     - bucket in bits 24:16, way in bits 5:4
     - key data bits 99:0 are {WDATA3[3:0], WDATA2, WDATA1, WDATA0}
   * - 1
     - key read
     - bucket, way
     - RDATA0 to RDATA3 receive the stored word's bits 99:0 in the same layout,
       the rest of RDATA3 reads 0, and RCHECK[7:0] its bits 107:100.
       RCHECK[27:8] reads 0.
   * - 2
     - context write
     - context index in bits 26:16
     - WDATA k is context word k
   * - 3
     - context read
     - context index
     - RDATA k receives stored word k's data bits and RCHECK[7k+6:7k] its check
       and parity bits 38:32

A write computes the check and parity bits, unless the raw bit is set, in which
case it takes them from WCHECK in the layout that RCHECK shows. Raw writes serve
to test the codes. A read returns the stored word uncorrected.

A command write is accepted when READY is 1 and PENDING is 0, and answered OKAY.
Otherwise it is refused: it gets an ERROR response, has no effect, and sets
REFUSED. An accepted command copies COMMAND, WDATA0 to WDATA3 and WCHECK, so
later writes to these registers do not change it. It ends within 64 ``clk_core``
cycles plus 8 ``clk_ahb`` cycles, whatever the traffic. Every ``clk_core`` cycle
in which ``out_ready`` is low adds one cycle to this bound, and each stall adds
8 more once ``out_ready`` is high again.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- Table write against lookups: each command takes effect at one point in the
  order of segments. A frame whose first segment was accepted before that point
  sees the old key and context; one accepted after sees the new. A frame never
  sees a key from one side of the point and a context from the other.
- Command while initializing or while the core is in reset: refused.
- Command while another is pending: refused.
- Register writes while a command is pending: they change only the registers.
- Reads of RDATA and RCHECK while a read command is pending return the previous
  read's data. They change when PENDING falls.
- Core reset while a command is pending: the command is dropped and ABORTED set.
- AHB reset while a command is pending: the command completes.
- Several matching keys in a bucket: the lowest way wins.

Throughput and latency
----------------------

The slice takes one segment and one lookup per cycle. With ``out_ready`` held
high from 20 cycles before a first segment is accepted until it leaves, it leaves
at most 20 cycles after it was accepted: 16 pipeline stages and at most 4 spill
segments queued ahead of it. An upstream frame's first output segment needs its
second input segment, so a pause of the source between them adds to that
frame's latency.

The ingress lowers ``in_ready`` for one cycle after the last segment of a frame
that may grow into an extra segment (downstream with more than 48 bytes in its
last segment, upstream of more than one segment with more than 8) when the four
spill credits are spoken for, for a table command, and while the pipeline is
stalled by ``out_ready``. Each segment waiting in the output queue behind the
egress port register also counts against the four credits. The ingress sees
the queue three cycles late, so a queued segment counts from the third edge
after it enters the queue to the second edge after it moves to the port
register. A marked segment keeps its credit for at least 12
cycles after it was accepted. The credit returns after 12 cycles when the
segment accepted next, with no idle cycle or command hole between the two,
starts a rewritten upstream frame of more than one segment, and otherwise when
the marked segment reaches the crossbar.

A stall by ``out_ready`` ends at most 8 cycles after ``out_ready`` is high again:
``in_ready`` is high again by the eighth ``clk_core`` edge after the first edge
at which ``out_ready`` is sampled high. Spills that were credited before the
stall can then hold the pipeline for one cycle each, so ``in_ready`` can still
be low for single cycles, and for the hole of a marked segment taken in such a
cycle, until the 21st ``clk_core`` edge after the last edge at which
``out_ready`` was sampled low. No segment is lost, and the stall's cycles are
paid then instead of added.

While ``out_valid`` is low the other egress outputs are undefined.

Test ports
----------

``scan_en`` and ``scan_mode`` are held at 0 in functional operation.
``scan_in[39:0]`` and ``scan_out[39:0]`` are the scan chains, one chain per bit.
Chain 39 holds the ``clk_ahb`` flops and chains 0 to 38 the ``clk_core`` flops,
at most 512 flops each.
The reset synchronizers are off the chains and are bypassed while ``scan_mode`` is
1.
