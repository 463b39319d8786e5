// ============================================================================
// clock_gates.v : kit integrated clock gate models for shift simulation
// ============================================================================
// The kit's Liberty describes ICG cells by a statetable, which read_liberty
// cannot turn into a model. The enable is latched while CLK is low.
`define SCAN_ICG_MODEL(name) \
  module name (CLK, ENA, SE, GCLK); \
    input  CLK; \
    input  ENA; \
    input  SE; \
    output GCLK; \
    reg    open; \
    always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_R)
