module fge_tile_port (
    input  logic           clk,
    input  logic           rst_n,

    input  logic           atom_valid,
    input  logic [133:0]   atom_data,
    output logic           atom_ready,

    input  logic           grid_valid,
    input  logic [9:0]     grid_addr,
    input  logic [127:0]   grid_data,
    output logic           grid_ready,

    output logic           force_valid,
    output logic [151:0]   force_data,
    input  logic           force_ready,

    output logic           busy,

    output logic           reset,
    output logic           tile_enable,

    output logic           head_valid,
    output logic [133:0]   head_atom,
    output logic           next_valid,
    output logic [11:0]    next_fraction,
    input  logic           start,
    output logic           force_space,

    output logic           write_valid,
    output logic [9:0]     write_node,
    output logic [127:0]   write_data,
    input  logic           write_pop,
    input  logic           write_done,

    input  logic           result_valid,
    input  logic [1:0]     result_field,
    input  logic           result_last,
    input  logic [31:0]    result,
    input  logic [23:0]    result_id,

    input  logic           tile_active
);

    logic         reset_n;
    logic         atom_pin_valid;
    logic [133:0] atom_pin_data;
    logic         grid_pin_valid;
    logic [9:0]   grid_pin_node;
    logic [127:0] grid_pin_data;
    logic         force_credit_return;
    logic         next_head_valid;
    logic [133:0] next_head_atom;

    logic [3:0][151:0] force_queue;
    logic [1:0]        force_head;
    logic [1:0]        force_tail;
    logic [2:0]        force_count;
    logic [2:0]        force_reserved;
    logic [1:0]        force_credits;
    logic              force_send;
    logic              wake;

    // reset stage
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign reset = ~reset_n;

    // pin registers
    always_ff @(posedge clk) begin
        if (reset) begin
            atom_pin_valid <= 1'b0;
            grid_pin_valid <= 1'b0;
            force_credit_return <= 1'b0;
        end else begin
            atom_pin_valid <= atom_valid;
            grid_pin_valid <= grid_valid;
            force_credit_return <= force_ready;
        end
    end

    always_ff @(posedge clk) begin
        atom_pin_data <= atom_data;
        grid_pin_node <= grid_addr;
        grid_pin_data <= grid_data;
    end

    // atom and grid write queues
    fge_tile_queue #(
        .WIDTH (134)
    ) atom_queue (
        .clk             (clk),
        .reset           (reset),
        .push            (atom_pin_valid),
        .push_data       (atom_pin_data),
        .pop             (start),
        .head_valid      (head_valid),
        .head            (head_atom),
        .next_head_valid (next_head_valid),
        .next_head       (next_head_atom)
    );

    fge_tile_queue #(
        .WIDTH (138)
    ) write_queue (
        .clk             (clk),
        .reset           (reset),
        .push            (grid_pin_valid),
        .push_data       ({grid_pin_node, grid_pin_data}),
        .pop             (write_pop),
        .head_valid      (write_valid),
        .head            ({write_node, write_data}),
        .next_head_valid (),
        .next_head       ()
    );

    // The atom that will be at the head next cycle, for the early x square. Its fraction is
    // registered from the next queue state and the pin, so the wide head_valid net stays out
    // of the basis multiplier.
    assign next_valid = head_valid | atom_pin_valid;

    always_ff @(posedge clk) begin
        next_fraction <= next_head_valid ? next_head_atom[21:10] : atom_data[21:10];
    end

    // force queue; an atom reserves its entry when it starts
    for (genvar entry = 0; entry < 4; entry++) begin : gen_force_entry
        for (genvar part = 0; part < 4; part++) begin : gen_part
            always_ff @(posedge clk) begin
                if (result_valid & (force_tail == 2'(entry)) & (result_field == 2'(part))) begin
                    force_queue[entry][part*32 +: 32] <= result;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (result_valid & result_last & (force_tail == 2'(entry))) begin
                force_queue[entry][151:128] <= result_id;
            end
        end
    end

    assign force_send = (force_count != 3'd0) & (force_credits != 2'd0);
    assign force_space = force_reserved != 3'd4;

    always_ff @(posedge clk) begin
        if (reset) begin
            force_head <= '0;
            force_tail <= '0;
            force_count <= '0;
            force_reserved <= '0;
            force_credits <= 2'd2;
        end else begin
            if (result_valid & result_last) begin
                force_tail <= force_tail + 2'd1;
            end
            if (force_send) begin
                force_head <= force_head + 2'd1;
            end
            force_count <= force_count + 3'(result_valid & result_last) - 3'(force_send);
            force_reserved <= force_reserved + 3'(start) - 3'(force_send);
            force_credits <= force_credits + 2'(force_credit_return) - 2'(force_send);
        end
    end

    // output registers
    always_ff @(posedge clk) begin
        if (reset) begin
            atom_ready <= 1'b0;
            grid_ready <= 1'b0;
            force_valid <= 1'b0;
            busy <= 1'b0;
        end else begin
            atom_ready <= start;
            grid_ready <= write_done;
            force_valid <= force_send;
            busy <= atom_pin_valid | head_valid | (force_reserved != force_count);
        end
    end

    // force_data follows the queue head and is read only with force_valid
    always_ff @(posedge clk) begin
        force_data <= force_queue[force_head];
    end

    // Tile clock gate wake-up. The gate stays open through reset so the gated logic clears, and an
    // atom at the pin opens it a cycle early so its x square can start from the pin register.
    always_ff @(posedge clk) begin
        if (reset) begin
            wake <= 1'b1;
        end else begin
            wake <= atom_valid | atom_pin_valid | head_valid | grid_pin_valid | write_valid
                  | tile_active;
        end
    end

    assign tile_enable = wake | reset;

endmodule
