module fge_charge_scale #(
    parameter int COLUMNS = 10
) (
    input  logic                      clk,
    input  logic                      reset,

    input  logic                      start_window,
    input  logic [3:0][15:0]          head_scales,
    input  logic [23:0]               head_id,
    input  logic [1:0]                context_load,

    input  logic                      capture,
    input  logic [COLUMNS-1:0]        capture_column,
    input  logic [1:0]                capture_field,
    input  logic                      capture_last,
    input  logic [COLUMNS-1:0][15:0]  rounded,

    output logic                      result_valid,
    output logic [1:0]                result_field,
    output logic                      result_last,
    output logic [31:0]               result,
    output logic [23:0]               result_id
);

    import fge_schedule_pkg::*;

    localparam int STAGES = context_stages(COLUMNS) + 1;

    logic [STAGES-1:0][3:0][15:0] scales;
    logic [STAGES-1:0][23:0]      ids;
    logic [15:0]                  value_next;
    logic [15:0]                  value_operand;
    logic [7:0][2:0]              scale_digits;
    logic [7:0][2:0]              scale_digits_next;
    logic [31:0]                  partial_sum_next;
    logic [31:0]                  partial_carry_next;
    logic [31:0]                  partial_sum;
    logic [31:0]                  partial_carry;
    logic                         multiply_valid;
    logic                         multiply_last;
    logic [1:0]                   multiply_field;

    // scale factors and ID follow the atom until its record is complete
    always_ff @(posedge clk) begin
        if (start_window) begin
            scales[0] <= head_scales;
            ids[0] <= head_id;
        end
    end

    for (genvar stage = 1; stage < STAGES; stage++) begin : gen_context
        always_ff @(posedge clk) begin
            if (context_load[stage-1]) begin
                scales[stage] <= scales[stage-1];
                ids[stage] <= ids[stage-1];
            end
        end
    end

    // operand capture
    always_comb begin
        value_next = '0;
        for (int column = 0; column < COLUMNS; column++) begin
            value_next = value_next | (rounded[column] & {16{capture_column[column]}});
        end
    end

    fge_booth_digits #(
        .MULTIPLIER (16)
    ) scale_encoder (
        .multiplier (scales[STAGES-1][capture_field]),
        .digits     (scale_digits_next)
    );

    always_ff @(posedge clk) begin
        if (capture) begin
            value_operand <= value_next;
            scale_digits <= scale_digits_next;
        end
    end

    // multiplier, Booth rows to carry-save form
    fge_carry_save_multiplier #(
        .MULTIPLICAND (16),
        .DIGITS       (8),
        .WIDTH        (32)
    ) partial_products (
        .multiplicand (value_operand),
        .digits       (scale_digits),
        .sum          (partial_sum_next),
        .carry        (partial_carry_next)
    );

    always_ff @(posedge clk) begin
        partial_sum <= partial_sum_next;
        partial_carry <= partial_carry_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            multiply_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            multiply_valid <= capture;
            result_valid <= multiply_valid;
        end
    end

    always_ff @(posedge clk) begin
        multiply_field <= capture_field;
        multiply_last <= capture_last;
        result_field <= multiply_field;
        result_last <= multiply_last;
    end

    // multiplier, final sum
    assign result = partial_sum + partial_carry;
    assign result_id = ids[STAGES-1];

endmodule
