// ============================================================================
// clock_gate_models.sv
// Simulation models of the kit's integrated clock gates
// ============================================================================

// Models made from Liberty leave these cells out. Each latches ENA or SE
// while CLK is low and passes CLK while the latch holds a one.
`define CLOCK_GATE_MODEL(NAME)                     \
  module NAME (                                    \
    input  logic CLK,                              \
    input  logic ENA,                              \
    input  logic SE,                               \
    output logic GCLK                              \
  );                                               \
    logic enable_latched;                          \
    always_latch begin                             \
      if (!CLK) begin                              \
        enable_latched = ENA | SE;                 \
      end                                          \
    end                                            \
    assign GCLK = CLK & enable_latched;            \
  endmodule

`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx5_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx5_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE_MODEL(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE_MODEL(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx8DC_ASAP7_75t_SL)
