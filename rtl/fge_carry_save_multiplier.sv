module fge_carry_save_multiplier #(
    parameter int MULTIPLICAND = 16,
    parameter int DIGITS       = 6,
    parameter int WIDTH        = 28
) (
    input  logic [MULTIPLICAND-1:0]  multiplicand,
    input  logic [DIGITS-1:0][2:0]   digits,
    output logic [WIDTH-1:0]         sum,
    output logic [WIDTH-1:0]         carry
);

    // The multiplicand is signed, and the digits come from fge_booth_digits. The product is
    // sum + carry modulo 2**WIDTH, so an unsigned multiplicand needs a zero on top.
    localparam int ROWS = DIGITS + 1;

    // rows left after a number of full-adder levels
    function automatic int rows_left(int start, int levels);
        int count;
        count = start;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels_needed(int start);
        int count;
        int levels;
        count = start;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = levels_needed(ROWS);

    logic [WIDTH-1:0]           single;
    logic [WIDTH-1:0]           double;
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]           negations;

    assign single = {{(WIDTH - MULTIPLICAND){multiplicand[MULTIPLICAND-1]}}, multiplicand};
    assign double = {single[WIDTH-2:0], 1'b0};

    // Booth rows, digit bits {negative, two, one}
    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
        logic             negative;
        logic             one;
        logic             two;
        logic [WIDTH-1:0] magnitude;

        assign negative = digits[digit][2];
        assign two = digits[digit][1];
        assign one = digits[digit][0];
        assign magnitude = ({WIDTH{one}} & single) | ({WIDTH{two}} & double);
        assign rows[digit] = (magnitude ^ {WIDTH{negative}}) << (2 * digit);
        assign negations[2 * digit] = negative;
        if (2 * digit + 1 < WIDTH) begin : gen_gap
            assign negations[2 * digit + 1] = 1'b0;
        end
    end

    // a negative digit is the inverted row plus one in its lowest bit
    if (2 * DIGITS < WIDTH) begin : gen_upper
        assign negations[WIDTH-1:2 * DIGITS] = '0;
    end
    assign rows[DIGITS] = negations;

    // full-adder tree
    for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
        localparam int COUNT = rows_left(ROWS, level);

        logic [COUNT-1:0][WIDTH-1:0] row;

        if (level == 0) begin : gen_inputs
            assign row = rows;
        end else begin : gen_adders
            localparam int PREVIOUS = rows_left(ROWS, level - 1);
            localparam int GROUPS = PREVIOUS / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : gen_group
                logic [WIDTH-1:0] first;
                logic [WIDTH-1:0] second;
                logic [WIDTH-1:0] third;
                logic [WIDTH-2:0] majority;

                assign first = gen_level[level - 1].row[3 * group];
                assign second = gen_level[level - 1].row[3 * group + 1];
                assign third = gen_level[level - 1].row[3 * group + 2];
                assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                                | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                | (second[WIDTH-2:0] & third[WIDTH-2:0]);
                assign row[2 * group] = first ^ second ^ third;
                assign row[2 * group + 1] = {majority, 1'b0};
            end

            for (genvar rest = 0; rest < PREVIOUS - 3 * GROUPS; rest++) begin : gen_pass
                assign row[2 * GROUPS + rest] = gen_level[level - 1].row[3 * GROUPS + rest];
            end
        end
    end

    assign sum = gen_level[LEVELS].row[0];
    assign carry = gen_level[LEVELS].row[1];

endmodule
