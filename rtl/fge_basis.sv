module fge_basis (
    input  logic              clk,
    input  logic              reset,

    input  logic              next_valid,
    input  logic [11:0]       next_fraction,
    input  logic [35:0]       head_fraction,
    input  logic [2:0]        head_parity,
    input  logic              start_window,
    input  logic              next_window,
    input  logic              start,
    output logic              head_squared,

    input  logic              square_next,
    input  logic              cube_next,
    input  logic [1:0]        next_axis,
    input  logic              form,
    input  logic [1:0]        form_axis,

    output logic [2:0][7:0][11:0] weights
);

    localparam logic [1:0] NONE = 2'd0;
    localparam logic [1:0] HEAD_SQUARE = 2'd1;
    localparam logic [1:0] SQUARE = 2'd2;
    localparam logic [1:0] CUBE = 2'd3;

    logic [2:0][11:0] fraction;
    logic [2:0]       parity;
    logic [11:0]      t;
    logic [11:0]      t_multiply;
    logic [11:0]      head_square_value;
    logic [11:0]      t_squared;
    logic [11:0]      t_cubed;
    logic             issue_head;
    logic             head_cube;
    logic             head_pending;
    logic             head_squared_next;
    logic             head_cube_next;
    logic             square;
    logic             cube;
    logic             select_square;
    logic             select_cube;
    logic             select_fraction;
    logic             select_next;
    logic [11:0]      multiplicand;
    logic [11:0]      multiplier_input;
    logic [6:0][2:0]  multiplier_digits;
    logic [1:0]       issue;
    logic [1:0]       partial_kind;
    logic [23:0]      partial_sum_next;
    logic [23:0]      partial_carry_next;
    logic [23:0]      partial_sum;
    logic [23:0]      partial_carry;
    logic [23:0]      product;
    logic [11:0]      formed_fraction;
    logic             parity_selected;

    logic signed [17:0] t_wide;
    logic signed [17:0] squared_wide;
    logic signed [17:0] cubed_wide;
    logic signed [17:0] h00;
    logic signed [17:0] h10;
    logic signed [17:0] h01;
    logic signed [17:0] h11;
    logic signed [17:0] d00;
    logic signed [17:0] d10;
    logic signed [17:0] d01;
    logic signed [17:0] d11;
    logic [7:0][11:0]   corner_weights;
    logic [7:0][11:0]   bank_weights;

    // atom register, loaded in every cycle that may start an atom
    always_ff @(posedge clk) begin
        if (start_window) begin
            fraction <= head_fraction;
            parity <= head_parity;
        end
    end

    // The x square of the next atom is formed ahead in a free multiplier cycle, and the atom
    // may start only once it is held. Its x cube is then issued in every cycle that may start
    // it, whether or not it starts, to keep the start decision out of the multiplier path.
    // That cycle is decoded a cycle ahead into a register of its own, because start_window
    // loads every atom register of the tile.
    assign issue_head = next_valid & ~head_squared & ~head_pending & ~square & ~cube;
    assign head_squared_next = (head_squared & ~start) | head_pending;
    assign head_cube_next = next_window & head_squared_next;

    // operand selects, one-hot and decoded a cycle ahead next to the multiplier
    always_ff @(posedge clk) begin
        if (reset) begin
            head_pending <= 1'b0;
            head_squared <= 1'b0;
            head_cube <= 1'b0;
            square <= 1'b0;
            cube <= 1'b0;
            select_square <= 1'b0;
            select_cube <= 1'b0;
            select_fraction <= 1'b0;
            select_next <= 1'b1;
        end else begin
            head_pending <= issue_head;
            head_squared <= head_squared_next;
            head_cube <= head_cube_next;
            square <= square_next;
            cube <= cube_next;
            select_square <= square_next & ~head_cube_next;
            select_cube <= cube_next & ~square_next & ~head_cube_next;
            select_fraction <= (square_next | cube_next) & ~head_cube_next;
            select_next <= ~square_next & ~cube_next & ~head_cube_next;
        end
    end

    // shared multiplier, two stages
    always_ff @(posedge clk) begin
        t_multiply <= fraction[next_axis];
    end

    always_comb begin
        if (head_cube | select_cube) begin
            issue = CUBE;
        end else if (select_square) begin
            issue = SQUARE;
        end else begin
            issue = issue_head ? HEAD_SQUARE : NONE;
        end
    end

    assign multiplicand = ({12{head_cube}} & head_square_value)
                        | ({12{select_square}} & t_multiply)
                        | ({12{select_cube}} & t_squared)
                        | ({12{select_next}} & next_fraction);

    // A squared head is always in the queue, so next_fraction is its x fraction during the
    // x cube. The Booth digits then come from a two-way select.
    assign multiplier_input = select_fraction ? t_multiply : next_fraction;

    always_ff @(posedge clk) begin
        if (reset) begin
            partial_kind <= NONE;
        end else begin
            partial_kind <= issue;
        end
    end

    fge_booth_digits #(
        .MULTIPLIER (14)
    ) multiplier_encoder (
        .multiplier ({2'b0, multiplier_input}),
        .digits     (multiplier_digits)
    );

    fge_carry_save_multiplier #(
        .MULTIPLICAND (13),
        .DIGITS       (7),
        .WIDTH        (24)
    ) partial_products (
        .multiplicand ({1'b0, multiplicand}),
        .digits       (multiplier_digits),
        .sum          (partial_sum_next),
        .carry        (partial_carry_next)
    );

    always_ff @(posedge clk) begin
        partial_sum <= partial_sum_next;
        partial_carry <= partial_carry_next;
    end

    assign product = partial_sum + partial_carry;

    // the fraction of a cube is held for the formation two cycles later
    always_ff @(posedge clk) begin
        if (issue == CUBE) begin
            formed_fraction <= multiplier_input;
        end
    end

    // the x cube also moves the x square to the formation register
    always_ff @(posedge clk) begin
        if (partial_kind == HEAD_SQUARE) begin
            head_square_value <= product[23:12];
        end
        if (head_cube) begin
            t_squared <= head_square_value;
        end else if (partial_kind == SQUARE) begin
            t_squared <= product[23:12];
        end
        if (partial_kind == CUBE) begin
            t_cubed <= product[23:12];
        end
    end

    // Hermite weights with the rounding bias of 2, then 10 fractional bits. Corner 0 is the
    // complement of corner 1 (h00 = 1024 - h01, d00 = -d01 after rounding), so a flat field
    // gives exactly zero force. It is formed directly, with a bias of 1 in place of 2, which
    // gives the same rounded values and keeps a second carry chain out of this path.
    assign t = formed_fraction;
    assign t_wide = $signed({6'b0, t});
    assign squared_wide = $signed({6'b0, t_squared});
    assign cubed_wide = $signed({6'b0, t_cubed});

    always_comb begin
        h00 = 18'sd4097 + 18'sd2 * cubed_wide - 18'sd3 * squared_wide;
        h10 = 18'sd2 + cubed_wide - 18'sd2 * squared_wide + t_wide;
        h01 = 18'sd2 - 18'sd2 * cubed_wide + 18'sd3 * squared_wide;
        h11 = 18'sd2 + cubed_wide - squared_wide;
        d00 = 18'sd1 + 18'sd6 * squared_wide - 18'sd6 * t_wide;
        d10 = 18'sd4098 + 18'sd3 * squared_wide - 18'sd4 * t_wide;
        d01 = 18'sd2 - 18'sd6 * squared_wide + 18'sd6 * t_wide;
        d11 = 18'sd2 + 18'sd3 * squared_wide - 18'sd2 * t_wide;
    end

    // corner weights in the order of H(a, i), then D(a, i)
    assign corner_weights[0] = h00[13:2];
    assign corner_weights[1] = h10[13:2];
    assign corner_weights[2] = h01[13:2];
    assign corner_weights[3] = h11[13:2];
    assign corner_weights[4] = d00[13:2];
    assign corner_weights[5] = d10[13:2];
    assign corner_weights[6] = d01[13:2];
    assign corner_weights[7] = d11[13:2];

    // an odd cell swaps the weights of corner 0 and corner 1 between the banks
    assign parity_selected = parity[form_axis];

    for (genvar derivative = 0; derivative < 2; derivative++) begin : gen_derivative
        for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
            for (genvar order = 0; order < 2; order++) begin : gen_order
                assign bank_weights[derivative*4 + bank*2 + order] = parity_selected
                    ? corner_weights[derivative*4 + (1 - bank)*2 + order]
                    : corner_weights[derivative*4 + bank*2 + order];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (form) begin
            weights[form_axis] <= bank_weights;
        end
    end

endmodule
