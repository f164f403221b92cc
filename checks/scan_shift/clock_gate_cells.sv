// Latch models of the kit's clock gate cells for gate-level simulation of the netlist.

// The kit's Liberty gives these cells no function, so the cell models written from it leave them out.
// The latch is open while CLK is low, and the gated clock is CLK AND the latched enable.
`define CLOCK_GATE_CELL(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) \
      enable_latch = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_SL)
