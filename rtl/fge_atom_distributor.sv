module fge_atom_distributor (
    input  logic              clk,
    input  logic              rst_stage2_n,

    input  logic              head_valid,
    input  logic [111:0]      head_data,
    output logic              head_taken,

    input  logic [71:0]       origin,
    input  logic [47:0]       inv_spacing,
    input  logic [7:0][35:0]  brick_base,
    input  logic [7:0]        write_pending,

    output logic [7:0]        tile_atom_valid,
    output logic [7:0][133:0] tile_atom_data,
    input  logic [7:0]        tile_atom_ready,

    output logic              idle,

    output logic              miss_valid,
    output logic [23:0]       miss_id,
    input  logic              miss_taken
);

    localparam int DEPTH = 3;

    logic             accept;
    logic             room;
    logic [1:0]       occupancy;
    logic [1:0]       occupancy_next;
    logic             valid1;
    logic             valid2;
    logic             valid3;
    logic [2:0]       below1;
    logic [16:0]      neg_charge1;
    logic [15:0]      charge1;
    logic [23:0]      id1;
    logic             below2;
    logic [15:0]      charge2;
    logic [23:0]      id2;
    logic             below3;
    logic [15:0]      charge3;
    logic [23:0]      id3;
    logic [2:0][11:0] node3;
    logic [2:0][11:0] fraction3;
    logic [2:0][15:0] force_scale3;
    logic [7:0]       hit;

    // The transform pipeline never stalls. An atom enters only while the pipeline and the
    // dispatch queue hold fewer than DEPTH atoms, which keeps the tile-selection stall out of
    // the pipeline's enables.
    assign accept = head_valid & room;
    assign head_taken = room;

    always_ff @(posedge clk) begin
        if (!rst_stage2_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= accept;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    // Each axis product is reduced to carry-save form in the second stage
    // and added up in the third, so neither stage holds a long carry chain.
    for (genvar axis = 0; axis < 3; axis++) begin : axes
        logic [24:0]       difference;
        logic [23:0]       offset1;
        logic [15:0]       spacing;
        logic [15:0][39:0] grid_rows;
        logic [15:0][31:0] scale_rows;
        logic [39:0]       grid_sum;
        logic [39:0]       grid_carry;
        logic [31:0]       scale_sum;
        logic [31:0]       scale_carry;
        logic [39:0]       grid_sum2;
        logic [39:0]       grid_carry2;
        logic [31:0]       scale_sum2;
        logic [31:0]       scale_carry2;
        logic [20:0]       grid_low;
        logic [19:0]       grid_high;
        logic [19:0]       grid_high_carried;
        logic [23:0]       grid_total;
        logic [16:0]       scale_low;
        logic [15:0]       scale_high;
        logic [15:0]       scale_high_carried;
        logic [15:0]       scale_total;

        assign difference = {1'b0, head_data[24 * axis +: 24]} - {1'b0, origin[24 * axis +: 24]};

        always_ff @(posedge clk) begin
            offset1 <= difference[23:0];
            below1[axis] <= difference[24];
        end

        assign spacing = inv_spacing[16 * axis +: 16];

        for (genvar position = 0; position < 16; position++) begin : partial_products
            assign grid_rows[position] = spacing[position] ? {16'd0, offset1} << position : 40'd0;
            assign scale_rows[position] = spacing[position] ? {{15{neg_charge1[16]}}, neg_charge1} << position : 32'd0;
        end

        fge_row_compressor #(.ROWS(16), .WIDTH(40)) grid_compressor (
            .rows  (grid_rows),
            .sum   (grid_sum),
            .carry (grid_carry)
        );

        fge_row_compressor #(.ROWS(16), .WIDTH(32)) scale_compressor (
            .rows  (scale_rows),
            .sum   (scale_sum),
            .carry (scale_carry)
        );

        always_ff @(posedge clk) begin
            grid_sum2 <= grid_sum;
            grid_carry2 <= grid_carry;
            scale_sum2 <= scale_sum;
            scale_carry2 <= scale_carry;
        end

        // Both sums are carry-select adders split in two, so that their
        // delay holds even where synthesis maps each half as ripple carry.
        // Bits below 16 only carry into the kept bits.
        assign grid_low = {1'b0, grid_sum2[19:0]} + {1'b0, grid_carry2[19:0]};
        assign grid_high = grid_sum2[39:20] + grid_carry2[39:20];
        assign grid_high_carried = grid_sum2[39:20] + grid_carry2[39:20] + 20'd1;
        assign grid_total = {grid_low[20] ? grid_high_carried : grid_high, grid_low[19:16]};

        assign scale_low = {1'b0, scale_sum2[15:0]} + {1'b0, scale_carry2[15:0]};
        assign scale_high = scale_sum2[31:16] + scale_carry2[31:16];
        assign scale_high_carried = scale_sum2[31:16] + scale_carry2[31:16] + 16'd1;
        assign scale_total = scale_low[16] ? scale_high_carried : scale_high;

        always_ff @(posedge clk) begin
            node3[axis] <= grid_total[23:12];
            fraction3[axis] <= grid_total[11:0];
            force_scale3[axis] <= scale_total;
        end
    end

    always_ff @(posedge clk) begin
        neg_charge1 <= 17'd0 - {head_data[87], head_data[87:72]};
        charge1 <= head_data[87:72];
        id1 <= head_data[111:88];
        below2 <= |below1;
        charge2 <= charge1;
        id2 <= id1;
        below3 <= below2;
        charge3 <= charge2;
        id3 <= id2;
    end

    // brick match
    // A node lies in a tile's brick when 0 <= node - base <= 6 (x and y) or
    // 14 (z). Two compares against the base and the brick's last node need
    // only their carries; the difference and the reduction of its high bits
    // took 925 ps from node3 to the queue entries after the clock tree, over
    // the 889 ps period. The last node follows from the base alone.
    for (genvar tile = 0; tile < 8; tile++) begin : bricks
        logic [2:0][12:0] brick_first;
        logic [2:0][12:0] brick_last;
        logic [2:0]       in_brick;

        for (genvar axis = 0; axis < 3; axis++) begin : axes
            assign brick_first[axis] = {1'b0, brick_base[tile][12*axis +: 12]};
            assign brick_last[axis] = brick_first[axis] + (axis == 2 ? 13'd14 : 13'd6);
            assign in_brick[axis] = ({1'b0, node3[axis]} >= brick_first[axis]) & ({1'b0, node3[axis]} <= brick_last[axis]);
        end
        assign hit[tile] = ~below3 & (&in_brick);
    end

    // dispatch queue, in place of the fourth pipeline register
    // Only the low bits of the node index are kept, because the picked tile's local cell
    // follows from them.
    logic [DEPTH-1:0][141:0] entries;
    logic [1:0]              write_pointer;
    logic [1:0]              read_pointer;
    logic [1:0]              count;
    logic [141:0]            head_entry;
    logic                    queued;
    logic [7:0]              head_hit;
    logic [9:0]              head_node;
    logic [123:0]            head_fields;

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (valid3 & (write_pointer == 2'(entry))) begin
                entries[entry] <= {id3, force_scale3[2], force_scale3[1], force_scale3[0], charge3,
                                   fraction3[2], fraction3[1], fraction3[0],
                                   node3[2][3:0], node3[1][2:0], node3[0][2:0], hit};
            end
        end
    end

    assign head_entry = entries[read_pointer];
    assign head_hit = head_entry[7:0];
    assign head_node = head_entry[17:8];
    assign head_fields = head_entry[141:18];
    assign queued = count != 2'd0;

    // tile selection
    logic [7:0][1:0] credit;
    logic [7:0]      ready_q;
    logic [7:0]      has_credit;
    logic [7:0]      eligible;
    logic [7:0]      pick;
    logic [7:0][9:0] tile_cell;
    logic            issue;
    logic            miss;
    logic            pop;
    logic [9:0]      picked_cell;
    logic [133:0]    record;
    logic [7:0]      credits_home_next;
    logic            drained_next;

    for (genvar tile = 0; tile < 8; tile++) begin : credits
        logic [1:0] credit_next;

        assign credit_next = credit[tile] + {1'b0, ready_q[tile]} - {1'b0, issue & pick[tile]};
        assign credits_home_next[tile] = credit[tile] + {1'b0, ready_q[tile]} == 2'd2;
        assign eligible[tile] = head_hit[tile] & has_credit[tile] & ~write_pending[tile];
        assign tile_cell[tile][2:0] = head_node[2:0] - brick_base[tile][2:0];
        assign tile_cell[tile][5:3] = head_node[5:3] - brick_base[tile][14:12];
        assign tile_cell[tile][9:6] = head_node[9:6] - brick_base[tile][27:24];

        always_ff @(posedge clk) begin
            if (!rst_stage2_n) begin
                ready_q[tile] <= 1'b0;
                credit[tile] <= 2'd2;
                has_credit[tile] <= 1'b1;
            end else begin
                ready_q[tile] <= tile_atom_ready[tile];
                credit[tile] <= credit_next;
                has_credit[tile] <= credit_next != 2'd0;
            end
        end
    end

    assign pick = eligible & (~eligible + 8'd1);
    assign issue = queued & |eligible;
    assign miss = queued & ~|head_hit;
    assign pop = issue | (miss & ~miss_valid);

    always_comb begin
        picked_cell = '0;
        for (int tile = 0; tile < 8; tile++) begin
            picked_cell = picked_cell | ({10{pick[tile]}} & tile_cell[tile]);
        end
    end

    assign record = {head_fields, picked_cell};

    // queue pointers and occupancy
    assign occupancy_next = occupancy + 2'(accept) - 2'(pop);

    always_ff @(posedge clk) begin
        if (!rst_stage2_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            occupancy <= '0;
            room <= 1'b1;
        end else begin
            if (valid3) begin
                write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
            end
            count <= count + 2'(valid3) - 2'(pop);
            occupancy <= occupancy_next;
            room <= occupancy_next != 2'(DEPTH);
        end
    end

    // idle, registered from the next state
    // An issue always leaves its tile a credit short, since a tile returns
    // only credits that it was given. Idle therefore follows from the count
    // without the issue and the credits before the pick, which keeps the
    // pick's carry chain off this path.
    assign drained_next = (miss & ~miss_valid) ? occupancy + 2'(accept) == 2'd1 : occupancy + 2'(accept) == 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_stage2_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~issue & drained_next & (&credits_home_next);
        end
    end

    // out-of-range records
    always_ff @(posedge clk) begin
        if (!rst_stage2_n) begin
            miss_valid <= 1'b0;
        end else if (miss_valid) begin
            miss_valid <= ~miss_taken;
        end else begin
            miss_valid <= miss;
        end
    end

    always_ff @(posedge clk) begin
        if (miss & ~miss_valid) begin
            miss_id <= head_fields[123:100];
        end
    end

    // row buses, registered at the west end and after the second tile
    for (genvar row = 0; row < 2; row++) begin : rows
        logic [3:0]   west_valid;
        logic [133:0] west_data;
        logic [3:2]   east_valid;
        logic [133:0] east_data;

        always_ff @(posedge clk) begin
            if (!rst_stage2_n) begin
                west_valid <= '0;
                east_valid <= '0;
            end else begin
                west_valid <= {4{issue}} & pick[4 * row +: 4];
                east_valid <= west_valid[3:2];
            end
        end

        // west_data loads in every cycle, because it is read only in the cycle after an issue
        always_ff @(posedge clk) begin
            west_data <= record;
            if (|west_valid[3:2]) begin
                east_data <= west_data;
            end
        end

        // tile input registers in the spine
        always_ff @(posedge clk) begin
            if (!rst_stage2_n) begin
                tile_atom_valid[4 * row +: 4] <= '0;
            end else begin
                tile_atom_valid[4 * row +: 4] <= {east_valid, west_valid[1:0]};
            end
        end

        always_ff @(posedge clk) begin
            if (west_valid[0]) begin
                tile_atom_data[4 * row] <= west_data;
            end
            if (west_valid[1]) begin
                tile_atom_data[4 * row + 1] <= west_data;
            end
            if (east_valid[2]) begin
                tile_atom_data[4 * row + 2] <= east_data;
            end
            if (east_valid[3]) begin
                tile_atom_data[4 * row + 3] <= east_data;
            end
        end
    end

endmodule
