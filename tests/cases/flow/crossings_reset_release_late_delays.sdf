(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$core_clk/CLKO clocks.device_core_sync.stage_1_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT clocks.device_hold_TRELLIS_FF_Q/Q clocks.device_core_sync.stage_1_TRELLIS_FF_Q/LSR (2200:2200:2200) (2200:2200:2200))
        (INTERCONNECT \$gbuf\$core_clk/CLKO clocks.device_core_sync.stage_2_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT clocks.device_hold_TRELLIS_FF_Q/Q clocks.device_core_sync.stage_2_TRELLIS_FF_Q/LSR (16000:16000:16000) (16000:16000:16000))
        (INTERCONNECT clocks.device_core_sync.stage_1_TRELLIS_FF_Q/Q clocks.device_core_sync.stage_2_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT clocks.device_hold_TRELLIS_FF_Q/Q clocks.rx_domain\[0\].rx_sync.async_rst_LUT4_Z/A (300:300:300) (300:300:300))
        (INTERCONNECT clocks.domain_hold_TRELLIS_FF_Q/Q clocks.rx_domain\[0\].rx_sync.async_rst_LUT4_Z/B (300:300:300) (300:300:300))
        (INTERCONNECT clocks.rx_domain\[0\].rx_sync.async_rst_LUT4_Z/F clocks.rx_domain\[0\].rx_sync.stage_1_TRELLIS_FF_Q/LSR (300:300:300) (300:300:300))
        (INTERCONNECT clocks.rx_domain\[0\].rx_sync.async_rst_LUT4_Z/F clocks.rx_domain\[0\].rx_sync.stage_2_TRELLIS_FF_Q/LSR (300:300:300) (300:300:300))
        (INTERCONNECT clocks.rx_domain\[0\].rx_sync.stage_1_TRELLIS_FF_Q/Q clocks.rx_domain\[0\].rx_sync.stage_2_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT counter.take_LUT4_Z/F counter.acknowledge_TRELLIS_FF_Q/CE (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO counter.acknowledge_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT counter.request_crossing.stage_2_TRELLIS_FF_Q/Q counter.acknowledge_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT counter.acknowledge_TRELLIS_FF_Q/Q counter.acknowledge_crossing.stage_1_TRELLIS_FF_Q/M (900:900:900) (900:900:900))
        (INTERCONNECT counter.acknowledge_crossing.stage_1_TRELLIS_FF_Q/Q counter.acknowledge_crossing.stage_2_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT counter.take_LUT4_Z/F counter.data_TRELLIS_FF_Q/CE (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO counter.data_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT counter.hold_TRELLIS_FF_Q/Q counter.data_TRELLIS_FF_Q/M (1000:1000:1000) (1000:1000:1000))
        (INTERCONNECT counter.take_LUT4_Z/F counter.data_TRELLIS_FF_Q_1/CE (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO counter.data_TRELLIS_FF_Q_1/CLK (300:300:300) (300:300:300))
        (INTERCONNECT counter.hold_TRELLIS_FF_Q_1/Q counter.data_TRELLIS_FF_Q_1/M (2000:2000:2000) (2000:2000:2000))
        (INTERCONNECT counter.take_LUT4_Z/F counter.data_TRELLIS_FF_Q_2/CE (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO counter.data_TRELLIS_FF_Q_2/CLK (300:300:300) (300:300:300))
        (INTERCONNECT counter.word_LUT4_Z/F counter.data_TRELLIS_FF_Q_2/M (300:300:300) (300:300:300))
        (INTERCONNECT counter.ready_LUT4_Z/F counter.hold_TRELLIS_FF_Q/CE (300:300:300) (300:300:300))
        (INTERCONNECT counter.ready_LUT4_Z/F counter.hold_TRELLIS_FF_Q_1/CE (300:300:300) (300:300:300))
        (INTERCONNECT counter.ready_LUT4_Z/F counter.hold_TRELLIS_FF_Q_2/CE (300:300:300) (300:300:300))
        (INTERCONNECT counter.acknowledge_crossing.stage_2_TRELLIS_FF_Q/Q counter.ready_LUT4_Z/A (300:300:300) (300:300:300))
        (INTERCONNECT counter.request_TRELLIS_FF_Q/Q counter.ready_LUT4_Z/B (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO counter.request_crossing.stage_1_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT counter.request_TRELLIS_FF_Q/Q counter.request_crossing.stage_1_TRELLIS_FF_Q/M (800:800:800) (800:800:800))
        (INTERCONNECT \$gbuf\$core_clk/CLKO counter.request_crossing.stage_2_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT counter.request_crossing.stage_1_TRELLIS_FF_Q/Q counter.request_crossing.stage_2_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO counter.select_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT counter.request_crossing.stage_2_TRELLIS_FF_Q/Q counter.take_LUT4_Z/A (300:300:300) (300:300:300))
        (INTERCONNECT counter.acknowledge_TRELLIS_FF_Q/Q counter.take_LUT4_Z/B (300:300:300) (300:300:300))
        (INTERCONNECT counter.hold_TRELLIS_FF_Q_2/Q counter.word_LUT4_Z/A (300:300:300) (300:300:300))
        (INTERCONNECT counter.select_TRELLIS_FF_Q/Q counter.word_LUT4_Z/B (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.wr_ptr_gray_TRELLIS_FF_Q/Q fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q/M (1200:1200:1200) (1200:1200:1200))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.wr_ptr_gray_TRELLIS_FF_Q_1/Q fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1/M (3400:3400:3400) (3400:3400:3400))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q/Q fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q_1/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1/Q fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q_1/M (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO status_crossing.stage_1_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT link_state_TRELLIS_FF_Q/Q status_crossing.stage_1_TRELLIS_FF_Q/M (9000:9000:9000) (9000:9000:9000))
        (INTERCONNECT \$gbuf\$core_clk/CLKO status_crossing.stage_2_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT status_crossing.stage_1_TRELLIS_FF_Q/Q status_crossing.stage_2_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$core_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.device_core_sync.stage_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (356:356:356) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge LSR) (posedge CLK) (356:356:356) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.device_core_sync.stage_2_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (356:356:356) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge LSR) (posedge CLK) (356:356:356) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.device_hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.domain_hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE clocks.rx_domain\[0\].rx_sync.async_rst_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (236:236:236) (236:236:236))
        (IOPATH B F (236:236:236) (236:236:236))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.rx_domain\[0\].rx_sync.stage_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (356:356:356) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge LSR) (posedge CLK) (356:356:356) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.rx_domain\[0\].rx_sync.stage_2_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge LSR) (posedge CLK) (356:356:356) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge LSR) (posedge CLK) (356:356:356) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.acknowledge_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.acknowledge_crossing.stage_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.acknowledge_crossing.stage_2_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.data_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.data_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.data_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.hold_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.hold_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.hold_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE counter.ready_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (236:236:236) (236:236:236))
        (IOPATH B F (236:236:236) (236:236:236))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.request_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.request_crossing.stage_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.request_crossing.stage_2_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE counter.select_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE counter.take_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (236:236:236) (236:236:236))
        (IOPATH B F (236:236:236) (236:236:236))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE counter.word_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (236:236:236) (236:236:236))
        (IOPATH B F (236:236:236) (236:236:236))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.wr_ptr_gray_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo.wr_ptr_gray_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE link_state_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE status_crossing.stage_1_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE status_crossing.stage_2_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (525:525:525) (525:525:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (268:268:268))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (268:268:268))
    )
  )
)
