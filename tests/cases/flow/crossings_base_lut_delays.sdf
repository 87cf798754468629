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
        (INTERCONNECT fifo.wr_ptr_gray_TRELLIS_FF_Q_1/Q fifo.mux_LUT4/A (300:300:300) (300:300:300))
        (INTERCONNECT link_state_TRELLIS_FF_Q/Q fifo.mux_LUT4/B (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.wr_ptr_gray_TRELLIS_FF_Q/Q fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q/M (400:400:400) (400:400:400))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.mux_LUT4/F fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1/M (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q/Q fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q_1/CLK (300:300:300) (300:300:300))
        (INTERCONNECT fifo.wr_ptr_crossing.stage_1_TRELLIS_FF_Q_1/Q fifo.wr_ptr_crossing.stage_2_TRELLIS_FF_Q_1/M (300:300:300) (300:300:300))
        (INTERCONNECT \$gbuf\$core_clk/CLKO status_crossing.stage_1_TRELLIS_FF_Q/CLK (300:300:300) (300:300:300))
        (INTERCONNECT link_state_TRELLIS_FF_Q/Q status_crossing.stage_1_TRELLIS_FF_Q/M (300:300:300) (300:300:300))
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE fifo.mux_LUT4)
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
