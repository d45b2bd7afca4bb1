R11: the lane's first sign-off runs
===================================

The first whole sign-off run of the routed lane (``signoff run signoff/saca_lane.toml``, in the
clone of R9) failed three checks:

::

    FAIL  electrical   12 of 13 items passed, 366 s
            fail port_buffers: 22 ports meet logic with no buffer or pad between: drain_ready,
              load_data[50], load_keep[0], load_keep[1], load_keep[2] and 17 more
    FAIL  clocks       8 of 10 items passed, 614 s
            fail slew/func/TT: 83.044 ps (at most 60),
              u_induce.u_port.g_queue[0].u_queue.data[3][28]$_DFFE_PP_/CLK; 77 of 7301 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for saca_lane

The slow clock pins were the registers of six leaf nets, each of which also drove a memory's clock
pin (25 fF, as much as 40 register clock pins) hung on it after the tree. The 22 ports were inputs
whose first cell was logic.

Since commit 7604c88 the clock tree stage buffers every port before the tree, and each memory
clock pin gets a BUFx8 of its own beside the memory, fed from the net that feeds the nearest leaf
buffer, so the memory is clocked at about the time of the registers around it. Whole runs now
write their figures to ``runs/signoff.csv`` (``make signoff-LEVEL`` passes ``--record``).

The second whole run, on commit 978fc7c, passed:

::

    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  clocks       10 of 10 items passed, 396 s
    PASS  drc          3 of 3 items passed, 421 s
    SIGNOFF PASS saca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack (ps)
     - +48.9
     - +39.9
   * - hold slack (ps)
     - +9.1
     - +9.7
   * - clock slew at registers, TT (ps)
     - 83.0
     - 25.6
   * - ports without a buffer
     - 22
     - 0
   * - IR drop
     - passed
     - 0.39% (2.7 mV)
   * - power (mW)
     - 29.6
     - 29.6

That run was superseded when the RTL was frozen at commit 5b92024 (R12).
