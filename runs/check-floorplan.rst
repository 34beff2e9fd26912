Floorplan check
===============

The floorplan check was first run on the placed lane between place-2 and
place-3. It failed on one fault of the layout and on two faults of its own.

What it found
-------------

The grid builder had made supply pins of the M1 and M2 rails where they meet
the die edge, besides the planned M6 straps::

   check_floorplan: supply pins: FAIL: supply pins on M1 M2 M6, plan M6

The power stages now rebuild each supply pin from its shapes on the pin
layer alone (M6 in the partitions, M9 at the top). A first attempt that
dropped the whole pin left two stray M5 pins and was replaced.

Faults of the check
-------------------

* The DEF reader keeps a halo as a box and swaps a left margin that is wider
  than the right one, so every R0 SRAM read back with its 2 um halo on the
  wrong side. The check now reads the halos from the DEF text.
* A chain stopped wherever repair had put a buffer on a scan net. The check
  now follows scan nets through buffers and inverters, and at the top it
  follows the partitions' scan inputs the same way.
* On the top of place-5, six scan inputs seemed not to reach their
  partitions, because repair had put a clock inverter (``CKINVDCx16``) on
  each of those nets. The check now follows any cell with one input and one
  output whose name marks it as a buffer, inverter or delay cell.

Bad input
---------

``make check-floorplan-bad`` turns ``u_symbuf.g_bank[1]`` of a copy of the
placed lane from R0 to MY. The check fails on it, with exit status 1::

   check_floorplan: halo: FAIL: u_symbuf.g_bank\[1\].u_sram.u_macro pins E, halo W S E N 2 1 1 1, short on E
   check_floorplan: macro orientation: FAIL: fakeram_256x128: MY MY MY R0 west to east, pins E E E W, 1 row heights
   check_floorplan: pnc_lane: 2 failed
   check-floorplan-bad: the check failed on the turned memory, as it must

On the partitions of place-4 and the top of place-5 every check passes.
