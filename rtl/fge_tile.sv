module fge_tile #(
    parameter int COLUMNS = 10
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         atom_valid,
    input  logic [133:0] atom_data,
    output logic         atom_ready,

    input  logic         grid_valid,
    input  logic [9:0]   grid_addr,
    input  logic [127:0] grid_data,
    output logic         grid_ready,

    output logic         force_valid,
    output logic [151:0] force_data,
    input  logic         force_ready,

    output logic         busy,

    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    import fge_schedule_pkg::*;

    logic         reset;
    logic         tile_enable;
    logic         tile_clk;

    logic         head_valid;
    logic [133:0] head_atom;
    logic         force_space;
    logic         start;
    logic         read_second;
    logic         capture_first;
    logic         capture_second;

    logic         write_valid;
    logic [9:0]   write_node;
    logic [127:0] write_data;
    logic         write_pop;
    logic         write_done;

    logic [7:0]        bank_enable;
    logic [7:0]        bank_write;
    logic [7:0][7:0]   bank_address;
    logic [63:0]       bank_data;
    logic [7:0][63:0]  read_data;
    logic              bank_active;
    logic              sequencer_active;

    logic [1:0][7:0][3:0][15:0] nodes;
    logic [2:0][7:0][11:0]      weights;
    logic [31:0][15:0]          x_results;
    logic [11:0][15:0]          y_results;
    logic [COLUMNS-1:0][15:0]   rounded;

    logic         start_window;
    logic         next_window;
    logic         head_squared;
    logic         next_valid;
    logic [11:0]  next_fraction;
    logic         square_next;
    logic         cube_next;
    logic [1:0]   next_axis;
    logic         form;
    logic [1:0]   form_axis;

    logic [COLUMNS-1:0][VALUE_LIMIT-1:0]  value_select_next;
    logic [COLUMNS-1:0][WEIGHT_LIMIT-1:0] weight_select_next;
    logic [COLUMNS-1:0] select_valid_next;
    logic [COLUMNS-1:0] select_first_next;
    logic [COLUMNS-1:0] column_wake;
    logic [43:0]        store;

    logic               scale_capture;
    logic [COLUMNS-1:0] scale_column;
    logic [1:0]         scale_field;
    logic               scale_last;
    logic [1:0]         context_load;

    logic         result_valid;
    logic [1:0]   result_field;
    logic         result_last;
    logic [31:0]  result;
    logic [23:0]  result_id;

    // scan chains are stitched after synthesis
    assign scan_out = '0;

    fge_tile_port port (
        .clk           (clk),
        .rst_n         (rst_n),
        .atom_valid    (atom_valid),
        .atom_data     (atom_data),
        .atom_ready    (atom_ready),
        .grid_valid    (grid_valid),
        .grid_addr     (grid_addr),
        .grid_data     (grid_data),
        .grid_ready    (grid_ready),
        .force_valid   (force_valid),
        .force_data    (force_data),
        .force_ready   (force_ready),
        .busy          (busy),
        .reset         (reset),
        .tile_enable   (tile_enable),
        .head_valid    (head_valid),
        .head_atom     (head_atom),
        .next_valid    (next_valid),
        .next_fraction (next_fraction),
        .start         (start),
        .force_space   (force_space),
        .write_valid   (write_valid),
        .write_node    (write_node),
        .write_data    (write_data),
        .write_pop     (write_pop),
        .write_done    (write_done),
        .result_valid  (result_valid),
        .result_field  (result_field),
        .result_last   (result_last),
        .result        (result),
        .result_id     (result_id),
        .tile_active   (bank_active | sequencer_active)
    );

    fge_clock_gate tile_gate (
        .clk       (clk),
        .enable    (tile_enable),
        .scan_en   (scan_en),
        .gated_clk (tile_clk)
    );

    fge_sequencer #(
        .COLUMNS (COLUMNS)
    ) sequencer (
        .clk                (tile_clk),
        .reset              (reset),
        .head_valid         (head_valid),
        .force_space        (force_space),
        .start              (start),
        .read_second        (read_second),
        .capture_first      (capture_first),
        .capture_second     (capture_second),
        .start_window       (start_window),
        .next_window        (next_window),
        .head_squared       (head_squared),
        .square_next        (square_next),
        .cube_next          (cube_next),
        .next_axis          (next_axis),
        .form               (form),
        .form_axis          (form_axis),
        .value_select_next  (value_select_next),
        .weight_select_next (weight_select_next),
        .select_valid_next  (select_valid_next),
        .select_first_next  (select_first_next),
        .column_wake        (column_wake),
        .store              (store),
        .scale_capture      (scale_capture),
        .scale_column       (scale_column),
        .scale_field        (scale_field),
        .scale_last         (scale_last),
        .context_load       (context_load),
        .active             (sequencer_active)
    );

    // grid banks
    fge_bank_addr bank_addr (
        .clk          (tile_clk),
        .reset        (reset),
        .start        (start),
        .start_window (start_window),
        .head_valid   (head_valid),
        .read_second  (read_second),
        .head_cell    (head_atom[9:0]),
        .write_valid  (write_valid),
        .write_node   (write_node),
        .write_data   (write_data),
        .write_pop    (write_pop),
        .write_done   (write_done),
        .bank_enable  (bank_enable),
        .bank_write   (bank_write),
        .bank_address (bank_address),
        .bank_data    (bank_data),
        .active       (bank_active)
    );

    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
        fge_sram_256x64 sram (
            .clk        (clk),
            .enable     (bank_enable[bank]),
            .write      (bank_write[bank]),
            .address    (bank_address[bank]),
            .write_data (bank_data),
            .read_data  (read_data[bank])
        );
    end

    fge_node_regs node_regs (
        .clk            (tile_clk),
        .capture_first  (capture_first),
        .capture_second (capture_second),
        .read_data      (read_data),
        .nodes          (nodes)
    );

    fge_basis basis (
        .clk           (tile_clk),
        .reset         (reset),
        .next_valid    (next_valid),
        .next_fraction (next_fraction),
        .head_fraction (head_atom[45:10]),
        .head_parity   ({head_atom[6], head_atom[3], head_atom[0]}),
        .start_window  (start_window),
        .next_window   (next_window),
        .start         (start),
        .head_squared  (head_squared),
        .square_next   (square_next),
        .cube_next     (cube_next),
        .next_axis     (next_axis),
        .form          (form),
        .form_axis     (form_axis),
        .weights       (weights)
    );

    // multiplier columns
    for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
        logic [VALUE_LIMIT-1:0][15:0]  value_candidates;
        logic [WEIGHT_LIMIT-1:0][11:0] weight_candidates;

        for (genvar index = 0; index < VALUE_LIMIT; index++) begin : gen_value
            localparam int SOURCE = value_source(COLUMNS, column, index);
            if (index >= value_count(COLUMNS, column)) begin : gen_unused
                assign value_candidates[index] = '0;
            end else if (SOURCE < X_BASE) begin : gen_node
                localparam int NODE = SOURCE - NODE_BASE;
                assign value_candidates[index] = nodes[NODE / 32][(NODE % 32) / 4][NODE % 4];
            end else if (SOURCE < Y_BASE) begin : gen_x
                assign value_candidates[index] = x_results[SOURCE - X_BASE];
            end else if (SOURCE < BYPASS_BASE) begin : gen_y
                assign value_candidates[index] = y_results[SOURCE - Y_BASE];
            end else begin : gen_bypass
                assign value_candidates[index] = rounded[SOURCE - BYPASS_BASE];
            end
        end

        for (genvar index = 0; index < WEIGHT_LIMIT; index++) begin : gen_weight
            localparam int SOURCE = weight_source(COLUMNS, column, index);
            if (index >= weight_count(COLUMNS, column)) begin : gen_unused
                assign weight_candidates[index] = '0;
            end else begin : gen_used
                assign weight_candidates[index] = weights[SOURCE / 8][SOURCE % 8];
            end
        end

        fge_mac_column #(
            .VALUES  (VALUE_LIMIT),
            .WEIGHTS (WEIGHT_LIMIT)
        ) mac (
            .clk                (tile_clk),
            .reset              (reset),
            .scan_en            (scan_en),
            .value_candidates   (value_candidates),
            .weight_candidates  (weight_candidates),
            .value_select_next  (value_select_next[column]),
            .weight_select_next (weight_select_next[column]),
            .select_valid_next  (select_valid_next[column]),
            .select_first_next  (select_first_next[column]),
            .wake               (column_wake[column]),
            .rounded            (rounded[column])
        );
    end

    fge_stage_regs #(
        .COLUMNS (COLUMNS)
    ) stage_regs (
        .clk       (tile_clk),
        .rounded   (rounded),
        .store     (store),
        .x_results (x_results),
        .y_results (y_results)
    );

    fge_charge_scale #(
        .COLUMNS (COLUMNS)
    ) charge_scale (
        .clk            (tile_clk),
        .reset          (reset),
        .start_window   (start_window),
        .head_scales    (head_atom[109:46]),
        .head_id        (head_atom[133:110]),
        .context_load   (context_load),
        .capture        (scale_capture),
        .capture_column (scale_column),
        .capture_field  (scale_field),
        .capture_last   (scale_last),
        .rounded        (rounded),
        .result_valid   (result_valid),
        .result_field   (result_field),
        .result_last    (result_last),
        .result         (result),
        .result_id      (result_id)
    );

endmodule
