diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -658,6 +658,28 @@
 The port field of a completion must name the port of its grant. The block
 does not check it.
 
+Launch misses
+=============
+
+A port misses a launch when one of its gate events is taken while a
+descriptor that an earlier event of the port released has not yet been
+granted. The descriptor may wait in the port's transmit lists, in its
+prefetch entry or as its resume state. Every event is taken in the cycle
+after it falls due, whether or not its release waits (see Gate events and
+release), so the events of ports that fall due together are taken together.
+The descriptors of an owed slot count from their release on. No launch time
+is compared, so a frame that is granted before the next event of its port
+never misses, however far its launch time lies after its release.
+
+The first miss sets LAUNCH_MISS bit 4 at the end of the cycle in which its
+event is taken, and bits 3:0 record the port. Later misses change neither
+field. You clear the register by writing 1 to bit 4 with byte 0 strobed, and
+bits 3:0 then read 0 as well. The clear takes effect at the end of the cycle
+after the core applies the write, the cycle in which a configuration write
+is first seen. A write of 0 to bit 4
+changes nothing. A core reset clears the register, and an AXI4-Lite reset
+alone leaves it as it is.
+
 Registers
 =========
 
@@ -688,8 +710,8 @@
      - live
    * - 0x000C
      - LAUNCH_MISS
-     - RO
-     - 0, reserved for revision B
+     - RW1C
+     - 0
    * - 0x0010
      - REFUSE_THRESHOLD
      - RO
@@ -752,8 +774,11 @@
      - 16
      - Core ready
    * - LAUNCH_MISS
-     - 4, 3:0
-     - Flag and port, reading 0 in revision A
+     - 4
+     - Flag, set by the first launch miss and cleared by a write of 1
+   * - LAUNCH_MISS
+     - 3:0
+     - Port of the launch miss that set the flag
    * - PORT_CFG
      - 0
      - Enable, reset 0
@@ -951,6 +976,12 @@
    * - Two ports due in one cycle
      - Their gate bits take effect together, two cycles later. They are
        released in different cycles, round robin. Which goes first is free.
+   * - Launch misses of ports whose events fall due in one cycle
+     - The lowest of their port numbers is recorded in LAUNCH_MISS.
+   * - A launch miss in the cycle in which a write that clears LAUNCH_MISS
+       takes effect
+     - The flag stays set and records the port of that miss. A miss in an
+       earlier cycle is cleared by the write.
    * - Core reset in mid-transfer
      - As under Resets. Transfers taken up to cycle r+2 are lost.
        Completions and credits for earlier grants may still arrive after the
