swr_port_group route 4: sign-off of the routed partition
========================================================

The whole sign-off ran on the database and GDS of route 3 (`signoff run signoff/swr_port_group.toml --out
build/signoff/group_full -j 6`). Placement, structure, antennas, grid, equivalence, crossings, parasitics, corners,
coverage and routing passed. Timing and the electrical limits failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.71896 ns (at least 0), g_port[0].u_buffer.req_output[1]$_DFFE_PN0P_/Q to
        g_port[0].u_buffer.g_queue[5].offset[1]$_DFF_PN0_/D; 336 of 10505 endpoints miss, by 56.27 ns in all
   fail recovery/func/slow_1p08V_125C: -0.041285 ns (at least 0), rst_n to
        g_port[0].u_buffer.g_link[10].link[5]$_DFF_PN0_/RESET_B; 15 of 4942 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.084231 ns (at least 0), ... to req_output[24]
   fail slew/func/slow_1p08V_125C: 23 pins over; worst g_port[0].u_rx.lookup_path$_DFF_PN0_/D 3.095 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_port[3].u_buffer.u_sram.u_macro/B_DOUT[7] 82.6 fF (at most 64)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_out[0], scan_out[1]
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Hold is met at every corner, by 7 ps at worst (fast corner).

Cause
-----

Sign-off times the slow corner with 1.12 times the extracted capacitance, while every repair of the flow, and its
own final report, used nominal parasitics. The same path reads -0.231 ns in the flow and -0.719 ns in sign-off, and
the weak cells and `buf_1` fanout buffers on it (route 3) are the ones that the extra capacitance slows most. The
slew misses are on the same kind of net, one of them loaded by an antenna diode. The SRAM output `B_DOUT[7]` drives
a longer wire than its 64 fF limit allows. The chain ports were joined to their first and last flops by the scan
stitching after `buffer_ports` had run, so they have no port buffer.

Fix, not yet run
----------------

Repair the slow corner against sign-off's parasitics: scale the slow corner's wire capacitance by 1.12 in the
clock tree and global route hooks (`set_layer_rc -corner slow`), and keep about 0.2 ns of `SETUP_SLACK_MARGIN` at
global route. Put a buffer on each chain port with `insert_buffer` in the clock tree hook. Both need another pass
through detailed routing, about 75 minutes.
