module fge_tile_queue #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,

    output logic             head_valid,
    output logic [WIDTH-1:0] head,
    output logic             next_head_valid,
    output logic [WIDTH-1:0] next_head
);

    logic             spare_valid;
    logic [WIDTH-1:0] spare;
    logic             load_head;
    logic             load_spare;

    // The head is a register of its own, so its readers see no pointer mux. The spare entry
    // moves up when the head leaves.
    assign load_head = ~head_valid | pop;
    assign load_spare = push & head_valid & (spare_valid | ~pop);

    assign next_head_valid = (head_valid & ~pop) | spare_valid | push;
    assign next_head = load_head ? (spare_valid ? spare : push_data) : head;

    always_ff @(posedge clk) begin
        head <= next_head;
        if (load_spare) begin
            spare <= push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid <= next_head_valid;
            spare_valid <= (spare_valid & ~pop) | load_spare;
        end
    end

endmodule
