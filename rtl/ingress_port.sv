// ============================================================================
// ingress_port.sv : pixel port input register and skid buffer
// ============================================================================

module ingress_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         restart_next,

    // pixel port
    input  logic         pix_valid,
    output logic         pix_ready,
    input  logic [1:0]   pix_tag,
    input  logic [127:0] pix_data,

    // head word
    output logic         head_valid,
    input  logic         head_ready,
    output logic [1:0]   head_tag,
    output logic [127:0] head_data
);

    localparam int WORD_BITS = 130;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic                 port_open;
    logic                 input_valid;
    logic [WORD_BITS-1:0] input_word;
    logic                 input_load;
    logic                 input_clk;

    assign input_load = pix_valid && pix_ready;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_word <= {pix_tag, pix_data};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= input_load && !restart_next;
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------
    logic [1:0]           count;
    logic [1:0]           count_next;
    logic [WORD_BITS-1:0] first_word;
    logic [WORD_BITS-1:0] second_word;
    logic                 buffered;
    logic                 pop;
    logic                 pop_buffer;
    logic                 push_buffer;
    logic                 first_load;
    logic                 second_load;
    logic                 first_clk;
    logic                 second_clk;

    // The head is the oldest buffered word, else the input register, so a
    // word flows through without a cycle in the buffer when nothing stalls.
    assign buffered   = (count != 2'd0);
    assign head_valid = buffered || input_valid;
    assign {head_tag, head_data} = buffered ? first_word : input_word;

    assign pop         = head_valid && head_ready;
    assign pop_buffer  = pop && buffered;
    assign push_buffer = input_valid && !(pop && !buffered);

    always_comb begin
        count_next = count;
        if (push_buffer && !pop_buffer) begin
            count_next = count + 2'd1;
        end else if (pop_buffer && !push_buffer) begin
            count_next = count - 2'd1;
        end
    end

    assign first_load  = (count == 2'd0 && push_buffer) ||
                         (count == 2'd1 && pop && input_valid) ||
                         (count == 2'd2 && pop);
    assign second_load = input_valid && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (restart_next) begin
            count <= 2'd0;
        end else begin
            count <= count_next;
        end
    end

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load),
        .test_enable (test_enable),
        .gated_clk   (first_clk)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (test_enable),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
        first_word <= (count == 2'd2) ? second_word : input_word;
    end

    always_ff @(posedge second_clk) begin
        second_word <= input_word;
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // A word may sit in the input register and one more may be accepted
    // before the new ready takes effect, so ready needs both buffer entries
    // free of those two. The current ready stands in for the word accepted
    // at this edge, so ready never looks at pix_valid.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_open <= 1'b0;
        end else if (restart_next) begin
            port_open <= 1'b0;
        end else begin
            port_open <= (count_next == 2'd0) || (count_next == 2'd1 && !port_open);
        end
    end

    // The synchronized reset closes the port at the edge where it falls,
    // one edge before the registers behind the port take their reset.
    assign pix_ready = port_open && rst_n;

endmodule
