Flat timing on the signed-off levels (flat-timing-2)
====================================================

``make flat-timing`` on the netlists and extracted parasitics of
``check_lane-signoff-4``, ``script_engine-signoff-3`` (commit 5873636) and
``response_checker-signoff-2`` (commit f7a626a), two threads a session.
The same target on the layout of ``response_checker-signoff-1`` missed
functional setup at SS by 4.5 ps on the first path below (that run's
record).
The summary that the target writes (``build/flat/reports/summary.txt``):

.. code-block:: text

   run          setup (ps)      TNS (ps)  ends  hold (ps)      TNS (ps)  ends
   func SS            29.3            0.0      0       45.7            0.0      0
   func FF           225.1            0.0      0       18.3            0.0      0
   shift SS          576.4            0.0      0       45.7            0.0      0
   shift FF          817.5            0.0      0       18.3            0.0      0
   flat timing func SS: PASS
   flat timing func FF: PASS
   flat timing shift SS: PASS
   flat timing shift FF: PASS

The three worst paths of each session, from each session's
``summary.txt`` (slack in ps, start, end):

.. code-block:: text

   func_SS
     worst setup paths (slack ps, startpoint, endpoint)
     29.3 u_lane_1/u_fetch.arrive_data[203]$_DFF_P_/CLK scan_out[6]
     81.7 u_lane_3/u_compare.out_closed[0]$_DFFE_PP_/CLK u_lane_3/u_fields.write_token_kinds[5]$_DFFE_PP_/D
     81.7 u_lane_0/u_compare.out_closed[0]$_DFFE_PP_/CLK u_lane_0/u_fields.write_token_kinds[5]$_DFFE_PP_/D
     worst hold paths (slack ps, startpoint, endpoint)
     45.7 u_lane_1/u_ingress.word_slot[0]$_DFFE_PP_/CLK u_lane_1/u_compare.slot[0]$_DFFE_PP_/D
     45.7 u_lane_0/u_ingress.word_slot[0]$_DFFE_PP_/CLK u_lane_0/u_compare.slot[0]$_DFFE_PP_/D
     45.7 u_lane_3/u_ingress.word_slot[0]$_DFFE_PP_/CLK u_lane_3/u_compare.slot[0]$_DFFE_PP_/D
   func_FF
     worst setup paths (slack ps, startpoint, endpoint)
     225.1 u_lane_1/u_fetch.arrive_data[203]$_DFF_P_/CLK scan_out[6]
     250.4 u_lane_1/u_registers.cfg_rsp_rdata[7]$_DFFE_PP_/CLK scan_out[7]
     292.8 u_lane_0/u_fetch.arrive_data[203]$_DFF_P_/CLK scan_out[4]
     worst hold paths (slack ps, startpoint, endpoint)
     18.3 u_ingress.held_data[129]$_DFFE_PP_/CLK u_ingress.held_data[0]$_DFFE_PP_/SI
     18.6 u_event_merge.g_queue[3].u_queue.entries[155]$_DFFE_PP_/CLK u_event_merge.u_skid.out_data[15]$_DFFE_PP_/SI
     18.7 u_event_merge.g_queue[3].u_queue.entries[25]$_DFFE_PP_/CLK u_event_merge.u_skid.out_data[35]$_DFFE_PP_/SI
   shift_SS
     worst setup paths (slack ps, startpoint, endpoint)
     576.4 rst_n u_reset.u_core_sync.stage1$_DFF_P_/D
     598.7 axi_rst_n u_reset.u_axi_sync.stage1$_DFF_P_/D
     4846.4 scan_lockup_1/CLK u_axi_slave.ar_addr[3]$_DFFE_PP_/SI
     worst hold paths (slack ps, startpoint, endpoint)
     45.7 u_lane_1/u_ingress.word_slot[0]$_DFFE_PP_/CLK u_lane_1/u_compare.slot[0]$_DFFE_PP_/D
     45.7 u_lane_0/u_ingress.word_slot[0]$_DFFE_PP_/CLK u_lane_0/u_compare.slot[0]$_DFFE_PP_/D
     45.7 u_lane_3/u_ingress.word_slot[0]$_DFFE_PP_/CLK u_lane_3/u_compare.slot[0]$_DFFE_PP_/D
   shift_FF
     worst setup paths (slack ps, startpoint, endpoint)
     817.5 rst_n u_reset.u_core_sync.stage1$_DFF_P_/D
     826.2 axi_rst_n u_reset.u_axi_sync.stage1$_DFF_P_/D
     4914.9 scan_lockup_1/CLK u_axi_slave.ar_addr[3]$_DFFE_PP_/SI
     worst hold paths (slack ps, startpoint, endpoint)
     18.3 u_ingress.held_data[129]$_DFFE_PP_/CLK u_ingress.held_data[0]$_DFFE_PP_/SI
     18.6 u_event_merge.g_queue[3].u_queue.entries[155]$_DFFE_PP_/CLK u_event_merge.u_skid.out_data[15]$_DFFE_PP_/SI
     18.7 u_event_merge.g_queue[3].u_queue.entries[25]$_DFFE_PP_/CLK u_event_merge.u_skid.out_data[35]$_DFFE_PP_/SI

Every session had parasitics on every loaded net, no unconstrained
endpoint and no constraint message, and took 11 to 13 s and 1.3 GB.
