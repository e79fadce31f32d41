module fge_sequencer #(
    parameter int COLUMNS = 10
) (
    input  logic clk,
    input  logic reset,

    input  logic head_valid,
    input  logic force_space,
    output logic start,
    output logic read_second,
    output logic capture_first,
    output logic capture_second,

    output logic start_window,
    output logic next_window,
    input  logic head_squared,
    output logic square_next,
    output logic cube_next,
    output logic [1:0] next_axis,
    output logic form,
    output logic [1:0] form_axis,

    output logic [COLUMNS-1:0][fge_schedule_pkg::VALUE_LIMIT-1:0] value_select_next,
    output logic [COLUMNS-1:0][fge_schedule_pkg::WEIGHT_LIMIT-1:0] weight_select_next,
    output logic [COLUMNS-1:0] select_valid_next,
    output logic [COLUMNS-1:0] select_first_next,
    output logic [COLUMNS-1:0] column_wake,

    output logic [43:0] store,

    output logic scale_capture,
    output logic [COLUMNS-1:0] scale_column,
    output logic [1:0] scale_field,
    output logic scale_last,
    output logic [1:0] context_load,

    output logic active
);

    import fge_schedule_pkg::*;

    localparam int PERIOD = period(COLUMNS);
    localparam int AGES = ages(COLUMNS);
    localparam int LANES = COLUMNS * VALUE_LIMIT;
    localparam int WEIGHT_LANES = COLUMNS * WEIGHT_LIMIT;

    logic [PERIOD-1:0] phase;
    logic [AGES-1:0]   age_valid;
    logic              idle;
    logic              start_second;
    logic              start_third;

    // phase and atoms in flight
    logic [PERIOD-1:0] phase_next;
    logic [AGES-1:0]   age_valid_next;

    assign idle = ~|age_valid;
    assign start = head_valid & head_squared & force_space & start_window;

    // An idle tile restarts the period at the atom it takes, so an atom that finds no other
    // in flight is not held back to the next period boundary.
    assign phase_next = start ? PERIOD'(2) : {phase[PERIOD-2:0], phase[PERIOD-1]};
    assign age_valid_next = (phase[PERIOD-1] ? {age_valid[AGES-2:0], 1'b0} : age_valid) | AGES'(start);

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= PERIOD'(1);
            age_valid <= '0;
            start_window <= 1'b1;
        end else begin
            phase <= phase_next;
            age_valid <= age_valid_next;
            start_window <= next_window;
        end
    end

    assign next_window = phase_next[0] | ~|age_valid_next;

    assign active = ~idle;

    // bank reads and node capture
    always_ff @(posedge clk) begin
        if (reset) begin
            read_second <= 1'b0;
            start_second <= 1'b0;
            start_third <= 1'b0;
        end else begin
            read_second <= start;
            start_second <= read_second;
            start_third <= start_second;
        end
    end

    assign capture_first = start_second;
    assign capture_second = start_third;

    // basis controls, decoded a cycle ahead and registered so the shared multiplier starts from flops
    localparam int Y_FORM = form_offset(COLUMNS, 1);
    localparam int Z_FORM = form_offset(COLUMNS, 2);

    logic y_square_next;
    logic y_cube_next;
    logic y_form_next;
    logic z_square_next;
    logic z_cube_next;
    logic z_form_next;

    assign y_square_next = phase[phase_of(COLUMNS, Y_FORM - 5)] & age_valid[age_of(COLUMNS, Y_FORM - 5)];
    assign y_cube_next = phase[phase_of(COLUMNS, Y_FORM - 3)] & age_valid[age_of(COLUMNS, Y_FORM - 3)];
    assign y_form_next = phase[phase_of(COLUMNS, Y_FORM - 1)] & age_valid[age_of(COLUMNS, Y_FORM - 1)];
    assign z_square_next = phase[phase_of(COLUMNS, Z_FORM - 5)] & age_valid[age_of(COLUMNS, Z_FORM - 5)];
    assign z_cube_next = phase[phase_of(COLUMNS, Z_FORM - 3)] & age_valid[age_of(COLUMNS, Z_FORM - 3)];
    assign z_form_next = phase[phase_of(COLUMNS, Z_FORM - 1)] & age_valid[age_of(COLUMNS, Z_FORM - 1)];

    assign square_next = y_square_next | z_square_next;
    assign cube_next = y_cube_next | z_cube_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            form <= 1'b0;
        end else begin
            form <= read_second | y_form_next | z_form_next;
        end
    end

    // the basis takes the fraction of the next y or z issue a cycle ahead
    assign next_axis = (y_square_next | y_cube_next) ? 2'd1 : 2'd2;

    always_ff @(posedge clk) begin
        form_axis <= y_form_next ? 2'd1 : (z_form_next ? 2'd2 : 2'd0);
    end

    // Operand selects for the next cycle. Each column registers its own on its gated clock, so
    // that synthesis cannot merge equal select registers of columns placed far apart. A column
    // gate is woken a cycle ahead of its first select by a decode of the phase after next. No
    // select falls within two cycles of its atom's start, so that decode need not know whether
    // an atom starts in the next cycle.
    logic [PERIOD-1:0]                    phase_after;
    logic [AGES-1:0]                      age_valid_after;
    logic [SELECTS-1:0][LANES-1:0]        value_votes;
    logic [SELECTS-1:0][WEIGHT_LANES-1:0] weight_votes;
    logic [SELECTS-1:0][COLUMNS-1:0]      valid_votes;
    logic [SELECTS-1:0][COLUMNS-1:0]      first_votes;
    logic [SELECTS-1:0][COLUMNS-1:0]      wake_votes;
    logic [COLUMNS-1:0]                   wake_next;

    assign phase_after = {phase_next[PERIOD-2:0], phase_next[PERIOD-1]};
    assign age_valid_after = phase_next[PERIOD-1] ? {age_valid_next[AGES-2:0], 1'b0} : age_valid_next;

    for (genvar entry = 0; entry < SELECTS; entry++) begin : gen_select
        localparam int COLUMN = select_field(COLUMNS, entry, 0, 4);
        localparam int PHASE = select_field(COLUMNS, entry, 4, 5);
        localparam int AGE = select_field(COLUMNS, entry, 9, 2);
        localparam int VALUE = select_field(COLUMNS, entry, 11, 5);
        localparam int WEIGHT = select_field(COLUMNS, entry, 16, 4);
        localparam int FIRST = select_field(COLUMNS, entry, 20, 1);
        logic hit;
        logic hit_after;
        assign hit = phase_next[PHASE] & age_valid_next[AGE];
        assign hit_after = phase_after[PHASE] & age_valid_after[AGE];
        assign value_votes[entry] = LANES'(hit) << (COLUMN * VALUE_LIMIT + VALUE);
        assign weight_votes[entry] = WEIGHT_LANES'(hit) << (COLUMN * WEIGHT_LIMIT + WEIGHT);
        assign valid_votes[entry] = COLUMNS'(hit) << COLUMN;
        assign first_votes[entry] = COLUMNS'(hit & (FIRST != 0)) << COLUMN;
        assign wake_votes[entry] = COLUMNS'(hit_after) << COLUMN;
    end

    always_comb begin
        value_select_next = '0;
        weight_select_next = '0;
        select_valid_next = '0;
        select_first_next = '0;
        wake_next = '0;
        for (int entry = 0; entry < SELECTS; entry++) begin
            value_select_next = value_select_next | value_votes[entry];
            weight_select_next = weight_select_next | weight_votes[entry];
            select_valid_next = select_valid_next | valid_votes[entry];
            select_first_next = select_first_next | first_votes[entry];
            wake_next = wake_next | wake_votes[entry];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            column_wake <= '0;
        end else begin
            column_wake <= wake_next;
        end
    end

    // stage register writes
    for (genvar result = 0; result < STORES; result++) begin : gen_store
        assign store[result] = phase[store_field(COLUMNS, result, 4, 5)]
                             & age_valid[store_field(COLUMNS, result, 9, 2)];
    end

    // charge scaling
    logic [Z_RESULTS-1:0]              scale_hits;
    logic [Z_RESULTS-1:0]              last_hits;
    logic [Z_RESULTS-1:0][COLUMNS-1:0] scale_votes;

    for (genvar result = 0; result < Z_RESULTS; result++) begin : gen_scale
        localparam int COLUMN = scaler_field(COLUMNS, result, 0, 4);
        localparam int PHASE = scaler_field(COLUMNS, result, 4, 5);
        localparam int AGE = scaler_field(COLUMNS, result, 9, 2);
        localparam int LAST = scaler_field(COLUMNS, result, 13, 1);
        assign scale_hits[result] = phase[PHASE] & age_valid[AGE];
        assign last_hits[result] = scale_hits[result] & (LAST != 0);
        assign scale_votes[result] = COLUMNS'(scale_hits[result]) << COLUMN;
    end

    always_comb begin
        scale_column = '0;
        for (int result = 0; result < Z_RESULTS; result++) begin
            scale_column = scale_column | scale_votes[result];
        end
    end

    // entries are in field order (potential, then x, y and z gradient)
    assign scale_capture = |scale_hits;
    assign scale_last = |last_hits;
    assign scale_field = {scale_hits[3] | scale_hits[2], scale_hits[3] | scale_hits[1]};

    for (genvar stage = 0; stage < 2; stage++) begin : gen_context
        if (stage < context_stages(COLUMNS)) begin : gen_load
            assign context_load[stage] = phase[phase_of(COLUMNS, context_offset(COLUMNS, stage))]
                                       & age_valid[age_of(COLUMNS, context_offset(COLUMNS, stage))];
        end else begin : gen_none
            assign context_load[stage] = 1'b0;
        end
    end

endmodule
