module fge_booth_digits #(
    parameter int MULTIPLIER = 12
) (
    input  logic [MULTIPLIER-1:0]        multiplier,
    output logic [MULTIPLIER/2-1:0][2:0] digits
);

    // radix-4 digits of a signed multiplier of even width, each {negative, two, one}
    logic [MULTIPLIER:0] recoded;

    assign recoded = {multiplier, 1'b0};

    for (genvar digit = 0; digit < MULTIPLIER / 2; digit++) begin : gen_digit
        logic high;
        logic middle;
        logic low;

        assign high = recoded[2 * digit + 2];
        assign middle = recoded[2 * digit + 1];
        assign low = recoded[2 * digit];
        assign digits[digit][2] = high;
        assign digits[digit][1] = (high & ~middle & ~low) | (~high & middle & low);
        assign digits[digit][0] = middle ^ low;
    end

endmodule
