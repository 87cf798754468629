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
