// ============================================================================
// icg_model.v : integrated clock gate model for netlist simulation
// ============================================================================

// Every ICG size and flavour in the netlist maps to this one model: a latch
// that is open while CLK is low, and an AND.
`timescale 1ns/10ps

module scan_shift_icg (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg open;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open <= ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
