module fge_mac_column #(
    parameter int VALUES = 16,
    parameter int WEIGHTS = 12
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      scan_en,

    input  logic [VALUES-1:0][15:0]   value_candidates,
    input  logic [WEIGHTS-1:0][11:0]  weight_candidates,
    input  logic [VALUES-1:0]         value_select_next,
    input  logic [WEIGHTS-1:0]        weight_select_next,
    input  logic                      select_valid_next,
    input  logic                      select_first_next,
    input  logic                      wake,

    output logic [15:0]               rounded
);

    logic        column_clk;
    logic        select_valid;
    logic        select_first;
    logic        multiply_valid;
    logic        multiply_first;
    logic        sum_valid;
    logic        sum_first;
    logic        accumulate_valid;
    logic        accumulate_first;

    logic [VALUES-1:0]  value_select;
    logic [WEIGHTS-1:0] weight_select;

    logic [15:0] value_operand;
    logic [5:0][2:0] weight_digits;
    logic [5:0][2:0] weight_digits_next;
    logic [15:0] value_next;
    logic [11:0] weight_next;

    logic [27:0]        partial_sum_next;
    logic [27:0]        partial_carry_next;
    logic [27:0]        partial_sum;
    logic [27:0]        partial_carry;
    logic signed [27:0] product;
    logic signed [35:0] accumulator;
    logic               positive_overflow;
    logic               negative_overflow;
    logic [15:0]        rounded_sum;

    // the gate opens for every cycle in which a term is in flight
    fge_clock_gate gate (
        .clk       (clk),
        .enable    (wake | select_valid | multiply_valid | sum_valid | accumulate_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (column_clk)
    );

    // operand select
    always_ff @(posedge column_clk) begin
        if (reset) begin
            value_select <= '0;
            weight_select <= '0;
            select_valid <= 1'b0;
            select_first <= 1'b0;
        end else begin
            value_select <= value_select_next;
            weight_select <= weight_select_next;
            select_valid <= select_valid_next;
            select_first <= select_first_next;
        end
    end

    always_comb begin
        value_next = '0;
        for (int index = 0; index < VALUES; index++) begin
            value_next = value_next | (value_candidates[index] & {16{value_select[index]}});
        end
    end

    always_comb begin
        weight_next = '0;
        for (int index = 0; index < WEIGHTS; index++) begin
            weight_next = weight_next | (weight_candidates[index] & {12{weight_select[index]}});
        end
    end

    // the weight is held as its Booth digits, so the encoder sits ahead of the operand register
    fge_booth_digits #(
        .MULTIPLIER (12)
    ) weight_encoder (
        .multiplier (weight_next),
        .digits     (weight_digits_next)
    );

    always_ff @(posedge column_clk) begin
        value_operand <= value_next;
        weight_digits <= weight_digits_next;
    end

    // control pipeline
    always_ff @(posedge column_clk) begin
        if (reset) begin
            multiply_valid <= 1'b0;
            sum_valid <= 1'b0;
            accumulate_valid <= 1'b0;
        end else begin
            multiply_valid <= select_valid;
            sum_valid <= multiply_valid;
            accumulate_valid <= sum_valid;
        end
    end

    always_ff @(posedge column_clk) begin
        multiply_first <= select_first;
        sum_first <= multiply_first;
        accumulate_first <= sum_first;
    end

    // multiplier, Booth rows to carry-save form
    fge_carry_save_multiplier #(
        .MULTIPLICAND (16),
        .DIGITS       (6),
        .WIDTH        (28)
    ) partial_products (
        .multiplicand (value_operand),
        .digits       (weight_digits),
        .sum          (partial_sum_next),
        .carry        (partial_carry_next)
    );

    always_ff @(posedge column_clk) begin
        partial_sum <= partial_sum_next;
        partial_carry <= partial_carry_next;
    end

    // multiplier, final sum
    always_ff @(posedge column_clk) begin
        product <= $signed(partial_sum + partial_carry);
    end

    // The accumulator starts from the rounding bias of 512 in place of zero, so the rounded
    // result is a plain bit field and the bypass to other columns carries no increment.
    always_ff @(posedge column_clk) begin
        if (accumulate_valid) begin
            accumulator <= (accumulate_first ? 36'sd512 : accumulator) + 36'(product);
        end
    end

    // saturation, read through the bypass in the cycle after the last accumulate
    assign positive_overflow = ~accumulator[35] & (|accumulator[34:25]);
    assign negative_overflow = accumulator[35] & ~(&accumulator[34:25]);
    assign rounded_sum = accumulator[25:10];

    assign rounded = positive_overflow ? 16'h7fff
                   : negative_overflow ? 16'h8000
                   : rounded_sum;

endmodule
