module fge_config_decoder (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              rst_stage2_n,

    input  logic [127:0]      atom_in_tdata,
    input  logic              atom_in_tvalid,
    output logic              atom_in_tready,
    input  logic              grid_in_tvalid,
    input  logic              grid_in_tready,

    output logic              atom_accepted,
    output logic              atom_queued,
    output logic              head_valid,
    output logic [111:0]      head_data,
    input  logic              head_taken,

    input  logic              distributor_idle,
    input  logic [7:0]        tile_busy,

    output logic [71:0]       origin,
    output logic [47:0]       inv_spacing,
    output logic [7:0][35:0]  brick_base
);

    localparam int TypeAtom    = 0;
    localparam int TypeOrigin  = 1;
    localparam int TypeSpacing = 2;
    localparam int TypeBase    = 3;

    logic [3:0]   in_type;
    logic         beat_valid;
    logic [3:0]   beat_type;
    logic [111:0] beat_data;
    logic         spare_valid;
    logic [3:0]   spare_type;
    logic [111:0] spare_data;
    logic         busy_q;
    logic         grid_live;
    logic         grid_waiting;
    logic         beat_config;
    logic         spare_config;
    logic         in_config;
    logic         barrier_clear;
    logic         consume;
    logic         beat_free;
    logic         beat_valid_next;
    logic         spare_valid_next;
    logic         config_next;
    logic         ready_next;

    // type decode at the port
    assign in_type[TypeAtom] = atom_in_tdata[127:124] == 4'd0;
    assign in_type[TypeOrigin] = atom_in_tdata[127:124] == 4'd1;
    assign in_type[TypeSpacing] = atom_in_tdata[127:124] == 4'd2;
    assign in_type[TypeBase] = atom_in_tdata[127:124] == 4'd3;

    assign atom_accepted = atom_in_tvalid & atom_in_tready;

    // configuration barrier
    // The tiles' busy flags are combined ahead of the register, which stands
    // by the decoder, so the wire from the farthest tile ends at a flop and
    // not in the decoder's logic.
    always_ff @(posedge clk) begin
        if (!rst_stage2_n) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= |tile_busy;
        end
    end

    assign beat_config = |beat_type[3:1];
    assign spare_config = |spare_type[3:1];
    assign in_config = |in_type[3:1];
    assign barrier_clear = distributor_idle & ~busy_q;

    // packets with an unknown type leave at once
    always_comb begin
        if (head_valid) begin
            consume = head_taken;
        end else if (beat_config) begin
            consume = beat_valid & barrier_clear;
        end else begin
            consume = beat_valid;
        end
    end

    assign head_valid = beat_valid & beat_type[TypeAtom];
    assign head_data = beat_data;
    assign atom_queued = head_valid | (spare_valid & spare_type[TypeAtom]);

    // input beat and skid register
    assign beat_free = ~beat_valid | consume;

    always_comb begin
        if (beat_free) begin
            beat_valid_next = spare_valid | atom_accepted;
            spare_valid_next = 1'b0;
        end else begin
            beat_valid_next = 1'b1;
            spare_valid_next = spare_valid | atom_accepted;
        end
    end

    // a configuration packet holds the port until it has taken effect
    always_comb begin
        if (beat_free) begin
            config_next = spare_valid ? spare_config : atom_accepted & in_config;
        end else begin
            config_next = beat_config | (spare_valid & spare_config) | (atom_accepted & in_config);
        end
    end

    // A write presented through reset does not count as waiting, so both
    // input ports open on the same edge after reset.
    assign grid_waiting = grid_in_tvalid & ~grid_in_tready & grid_live;
    assign ready_next = rst_stage2_n & ~spare_valid_next & ~config_next & ~grid_waiting;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            spare_valid <= 1'b0;
            atom_in_tready <= 1'b0;
            grid_live <= 1'b0;
        end else begin
            grid_live <= rst_stage2_n;
            beat_valid <= beat_valid_next;
            spare_valid <= spare_valid_next;
            atom_in_tready <= ready_next;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_free) begin
            if (spare_valid) begin
                beat_type <= spare_type;
                beat_data <= spare_data;
            end else if (atom_accepted) begin
                beat_type <= in_type;
                beat_data <= atom_in_tdata[111:0];
            end
        end
        if (atom_accepted & ~beat_free) begin
            spare_type <= in_type;
            spare_data <= atom_in_tdata[111:0];
        end
    end

    // configuration registers
    always_ff @(posedge clk) begin
        if (!rst_stage2_n) begin
            origin <= '0;
            inv_spacing <= '0;
            brick_base <= '0;
        end else if (consume) begin
            if (beat_type[TypeOrigin]) begin
                origin <= beat_data[71:0];
            end
            if (beat_type[TypeSpacing]) begin
                inv_spacing <= beat_data[47:0];
            end
            if (beat_type[TypeBase]) begin
                brick_base[beat_data[50:48]] <= {beat_data[43:32], beat_data[27:16], beat_data[11:0]};
            end
        end
    end

endmodule
