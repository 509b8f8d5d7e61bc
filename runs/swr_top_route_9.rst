swr_top route 9: how many nets cross the spine's middle
=======================================================

This run built the top of commit 7007d8d from synthesis to detailed routing with `make
build/swr_top/stamps/route.done TOP_VIEWS=build/swr_top/partition_views TOP_ROUTE_LAST_PASS=4 TOP_ROUTE_CORES=6`,
on the views of the placed partition of the same commit, while the partition's own flow ran beside it. The
detailed router's first pass took 30 minutes on six threads and left 54,793 violations, as many as build B of run
`swr_top_route_8` on the final views (56,484):

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1 To..a2 To..l2
   Metal Spacing        0      0   4431      0    403      0    725      0   1541      0    312      0    236
   Short                0     47   8372     45  13294      6   1815     28  12782    122   1615    297    347

Most shorts are on Metal3 and Metal5, the two horizontal signal layers along the spine. The run was stopped in
its second pass, to free its threads for run `swr_top_route_10`, so it wrote no violation report.

Nets across the middle
----------------------

`flow/swr_top/report_crossings.tcl` on the repaired global routes counts the nets with a guide across the
vertical line through the middle of the channels, inside the spine, against the tracks across the spine's height
(0.42 um apart on Metal3 and Metal5, `tracks.tcl`):

.. code-block:: text

   layer Metal3     nets  1072 tracks  1242 share  86.3%
   layer Metal5     nets  1044 tracks  1242 share  84.1%
   layer TopMetal2  nets    57 tracks   130 share  43.8%

The global router reports no overflow, but 85% of all tracks is more than the detailed router can use, and less
is free than the router's count of tracks: at every pair of TopMetal1 straps, 74.57 um apart along the spine, the
supply's via stack from Metal1 to TopMetal1 sits on every other rail of each strap. Read from the database, its
pad is 1.93 x 0.20 um on Metal3 and 1.46 x 0.62 um on Metal5 (`via5_6_2200_440_1_2_840_840`). With 0.21 um of
spacing, each pad takes about 2 Metal3 tracks and 3 Metal5 tracks, so a wire that keeps its track through a strap
pair loses about 22% of the Metal3 tracks and 33% of the Metal5 tracks, about 1,800 of the 2,484 left. About 2,100
nets need them.

Why so many cross
-----------------

The architecture needs each input's characters on both sides of the spine once, and each output's multiplexer on
its own side. The nets that cross were sorted by their driver: about 1,300 are driven by the planes' cells and
their buffers. Following one character bit from its partition pin shows why:

.. code-block:: text

   fwd_data[40] drv=partition_out_buffer_171(sg13g2_buf_8,R) sinks L=0 R=6
     net4753 drv=fanout4754(sg13g2_buf_1,R) sinks L=5 R=3
       g_plane[1].u_plane/_01145_ drv=g_plane[1].u_plane/_08727_(sg13g2_inv_1,L) sinks L=1 R=1
         g_plane[1].u_plane/net2244 drv=g_plane[1].u_plane/fanout2245(sg13g2_buf_1,R) sinks L=0 R=4
         g_plane[1].u_plane/net2243 drv=g_plane[1].u_plane/fanout2244(sg13g2_buf_1,L) sinks L=7 R=1
       g_plane[0].u_plane/_01132_ drv=g_plane[0].u_plane/_08697_(sg13g2_inv_1,L) sinks L=1 R=1
         ...

The bit's tree of buffers and inverters crosses the middle at five of its nets. Neither the placer nor the
repair's buffering knows the two sides: a cell with loads on both sides sits between them, and each level of the
tree crosses again.

What follows
------------

`flow/swr_top/split_crossings.tcl` gives each buffer or inverter whose net has loads on both sides a copy on the
far side, from the leaves to the root, so that each tree crosses once. On the placed database of this run it
copies 1,367 cells and takes the nets across the middle from 1,819 to 1,191. Run `swr_top_route_10` tries it in
the flow.
