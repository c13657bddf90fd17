// ============================================================================
// tile_writer.sv : pixel words to bank writes and fill pointer
// ============================================================================

module tile_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         restart_open,

    // pixel words
    input  logic         pixel_valid,
    output logic         pixel_ready,
    input  logic [127:0] pixel_data,

    // pointers
    input  logic [5:0]   release_seen,
    output logic [5:0]   stream_group,
    output logic [5:0]   fill_ptr,

    // bank write ports
    output logic [7:0]   bank_write_enable,
    output logic [55:0]  bank_write_address,
    output logic [511:0] bank_write_data
);

    logic [3:0] word;
    logic [5:0] group;
    logic       full;
    logic       take;

    // ------------------------------------------------------------------------
    // Full stall
    // ------------------------------------------------------------------------
    // The group about to be written is compared, not the fill pointer, which
    // lags it by one edge. A distance of 32 modulo 64 is an equal low part
    // with a different top bit.
    assign full = (group[4:0] == release_seen[4:0]) && (group[5] != release_seen[5]);

    assign pixel_ready = !full && !restart_open;
    assign take        = pixel_valid && pixel_ready;

    // ------------------------------------------------------------------------
    // Word and group counters
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word  <= 4'd0;
            group <= 6'd0;
        end else if (restart_open) begin
            word  <= 4'd0;
            group <= 6'd0;
        end else if (take) begin
            word <= word + 4'd1;
            if (word == 4'd15) begin
                group <= group + 6'd1;
            end
        end
    end

    // The fill pointer moves when the last word of a group is in the bank.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_ptr <= 6'd0;
        end else if (restart_open) begin
            fill_ptr <= 6'd0;
        end else begin
            fill_ptr <= group;
        end
    end

    assign stream_group = group;

    // ------------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------------
    // Block columns 2g and 2g+1 of block row w sit in banks (2g + 4w) mod 8
    // and the next one. The first is always even, so even banks take the
    // lower half and odd banks the upper half, all at the same address.
    logic [2:0]   even_bank;
    logic [6:0]   address;
    logic [127:0] data;
    logic         data_clk;

    assign even_bank = {group[1] ^ word[0], group[0], 1'b0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_write_enable <= 8'd0;
        end else if (restart_open || !take) begin
            bank_write_enable <= 8'd0;
        end else begin
            bank_write_enable <= 8'b11 << even_bank;
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        address <= {word, group[4:2]};
        data    <= pixel_data;
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        assign bank_write_address[7*bank +: 7] = address;
        assign bank_write_data[64*bank +: 64]  = (bank % 2 == 0) ? data[63:0] : data[127:64];
    end

endmodule
