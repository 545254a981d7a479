--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -46,7 +46,8 @@
   refused. A command accepted before then ends as carried out or as aborted. A command that was pending is dropped, ``STATUS.PENDING``
   clears and ``STATUS.ABORTED`` is set. From the same edge a dropped command's
   PENDING reads 0 and ABORTED 1 (for an AHB reset at the same time, see AHB
-  reset). Such a command may or may not have been applied.
+  reset). Such a command may or may not have been applied. ``STATUS.LENGTH``
+  keeps its value.
 
 After ``rst_core_n`` rises the core leaves reset within 6 ``clk_core`` cycles and
 then writes the all-zero codeword to every key and context word (the table
@@ -61,10 +62,11 @@
 ~~~~~~~~~
 
 ``ahb_hresetn`` must stay low for at least 2 ``clk_ahb`` cycles. It resets the
-AHB-Lite slave's registers (``STATUS.ABORTED``, ``STATUS.REFUSED``, ``WDATA0``
-to ``WDATA3``, ``WCHECK``, ``RDATA0`` to ``RDATA3``, ``RCHECK``) and its bus
-state. ``ahb_hreadyout`` is high during and after the reset. The slave accepts a
-transfer in the first cycle after ``ahb_hresetn`` rises.
+AHB-Lite slave's registers (``STATUS.ABORTED``, ``STATUS.REFUSED``,
+``STATUS.LENGTH``, ``WDATA0`` to ``WDATA3``, ``WCHECK``, ``RDATA0`` to
+``RDATA3``, ``RCHECK``) and its bus state. ``ahb_hreadyout`` is high during and
+after the reset. The slave accepts a transfer in the first cycle after
+``ahb_hresetn`` rises.
 
 An AHB reset never reaches the core. A command that was pending when it came is
 completed: ``STATUS.PENDING`` still reads 1 until the command ends, and a read
@@ -194,7 +196,7 @@
      - 
    * - p + 4
      - PPPoE length
-     - not checked
+     - not checked (compared for ``STATUS.LENGTH``)
    * - p + 6
      - PPP protocol
      - 0x0021 (IPv4) or 0x0057 (IPv6)
@@ -287,6 +289,46 @@
 cut packet longer than 64 bytes) is rewritten all the same. The MTU compare and
 the PPPoE length use the L3 length only.
 
+PPPoE length check
+~~~~~~~~~~~~~~~~~~
+
+The PPPoE length of an upstream frame is compared with the PPPoE payload that
+the frame carries, and a frame whose two lengths disagree sets
+``STATUS.LENGTH``. The check does not change the frame's outcome or its rewrite.
+
+Every upstream frame that is neither too short nor has a fixed field error
+(reasons 5 and 4) is compared, whatever its outcome after that: not IP, table
+error, unknown session, disabled or none. Downstream frames are not compared.
+A frame with three or more tags is not compared, because only two are parsed
+and its EtherType is then a TPID.
+
+The received payload is every byte from the PPP protocol field at p + 6 to the
+end of the frame, that is the frame length less 20 + 4n. Padding counts as
+payload. It is compared with the 16-bit PPPoE length field at p + 4 as follows:
+
+- A frame of two or more segments (65 bytes or longer) disagrees when the
+  payload differs from the PPPoE length.
+- A one-segment frame (64 bytes or shorter) disagrees only when the payload is
+  shorter than the PPPoE length. A longer payload is taken as padding up to the
+  Ethernet minimum.
+
+For example, an untagged frame of 100 bytes carries a payload of 80 bytes and
+agrees with a PPPoE length of 80 only. An untagged frame of 60 bytes carries 40
+bytes and agrees with any PPPoE length from 0 to 40. A frame cut short after its
+PPPoE header was written disagrees, because its payload is shorter than its
+PPPoE length. The L3 length takes no part in the check.
+
+The check is made in the ``clk_core`` domain and crosses into the ``clk_ahb``
+domain, where ``STATUS.LENGTH`` is held, as a toggle through a two-flop
+synchronizer, in the same way as the table command handshake. The toggle
+changes at most once in 8 ``clk_core`` cycles, and disagreements that come
+closer together are carried by its next change. A frame that disagrees sets
+``STATUS.LENGTH`` at one point in its setting window, which opens when the
+frame's last segment is accepted and closes 8 ``clk_ahb`` cycles after that
+segment has left on the egress bus.
+While ``clk_ahb`` is stopped, a disagreement may not set ``STATUS.LENGTH``,
+because two changes of the toggle in that time cancel.
+
 Lookup tables
 -------------
 
@@ -424,7 +466,7 @@
      - read, write 1 to clear
      - 0
      - bit 0 READY (read only), bit 1 PENDING (read only), bit 2 ABORTED, bit 3
-       REFUSED, bit 4 reserved (reads 0), others 0
+       REFUSED, bit 4 reserved (reads 0), bit 5 LENGTH, others 0
    * - 0x04
      - ``COMMAND``
      - write only, reads 0
@@ -456,8 +498,15 @@
 READY is 1 when the core is out of reset and its table initialization has
 ended. PENDING is 1 from the accepted command write until the command has been
 carried out. ABORTED is set when a core reset drops a pending command. REFUSED is
-set when a command write is refused. A bit that is set in the ``clk_ahb`` cycle
-of a write that clears it stays set.
+set when a command write is refused. LENGTH is set by an upstream frame that
+fails the PPPoE length check. A bit that is set in the ``clk_ahb`` cycle of a
+write that clears it stays set.
+
+LENGTH is cleared by an AHB reset and keeps its value through a core reset. The
+synchronizer that carries the check into the ``clk_ahb`` domain is reset by the
+core reset only, like the table command handshake. A frame whose setting
+window (PPPoE length check) overlaps a reset of either kind may or may not set
+LENGTH.
 
 Table commands
 ~~~~~~~~~~~~~~
@@ -515,6 +564,7 @@
   read's data. They change when PENDING falls.
 - Core reset while a command is pending: the command is dropped and ABORTED set.
 - AHB reset while a command is pending: the command completes.
+- A frame sets LENGTH in the cycle of a write that clears it: LENGTH stays set.
 - Several matching keys in a bucket: the lowest way wins.
 
 Throughput and latency
