module line_control_miter (
    input         clk,
    input         rst_n,
    input         strobe,
    input         setup_role,
    input  [10:0] setup_line_len,
    input  [3:0]  beam_valid,
    input  [3:0]  beam_first,
    input  [2:0]  grid_beat,
    input         grid_set,
    input         status_sent
);

    localparam WAIT_FIRST = 2'd1;
    localparam SAMPLES    = 2'd2;

    wire [29:0] gold_outputs;
    wire [29:0] mutant_outputs;

    gold_mbf_line_control gold (
        .clk(clk),
        .rst_n(rst_n),
        .strobe(strobe),
        .setup_role(setup_role),
        .setup_line_len(setup_line_len),
        .beam_valid(beam_valid),
        .beam_first(beam_first),
        .grid_beat(grid_beat),
        .grid_set(grid_set),
        .status_sent(status_sent),
        .accept(gold_outputs[0]),
        .line_active(gold_outputs[1]),
        .strobe_error(gold_outputs[2]),
        .fire_load(gold_outputs[3]),
        .line_role(gold_outputs[4]),
        .line_unpaired(gold_outputs[5]),
        .line_number(gold_outputs[10:6]),
        .frame_write(gold_outputs[11]),
        .frame_read(gold_outputs[12]),
        .frame_data(gold_outputs[13]),
        .frame_status(gold_outputs[14]),
        .frame_index(gold_outputs[25:15]),
        .frame_bank(gold_outputs[29:26])
    );

    mutant_mbf_line_control mutant (
        .clk(clk),
        .rst_n(rst_n),
        .strobe(strobe),
        .setup_role(setup_role),
        .setup_line_len(setup_line_len),
        .beam_valid(beam_valid),
        .beam_first(beam_first),
        .grid_beat(grid_beat),
        .grid_set(grid_set),
        .status_sent(status_sent),
        .accept(mutant_outputs[0]),
        .line_active(mutant_outputs[1]),
        .strobe_error(mutant_outputs[2]),
        .fire_load(mutant_outputs[3]),
        .line_role(mutant_outputs[4]),
        .line_unpaired(mutant_outputs[5]),
        .line_number(mutant_outputs[10:6]),
        .frame_write(mutant_outputs[11]),
        .frame_read(mutant_outputs[12]),
        .frame_data(mutant_outputs[13]),
        .frame_status(mutant_outputs[14]),
        .frame_index(mutant_outputs[25:15]),
        .frame_bank(mutant_outputs[29:26])
    );

    // every register but last_done
    wire registers_equal =
        gold.frame == mutant.frame &&
        gold.first == mutant.first &&
        gold.active == mutant.active &&
        gold.phase == mutant.phase &&
        gold.line_len == mutant.line_len &&
        gold.next_index == mutant.next_index &&
        gold.next_bank == mutant.next_bank &&
        gold.previous_a == mutant.previous_a &&
        gold.previous_a_len == mutant.previous_a_len &&
        gold.strobe_beat == mutant.strobe_beat &&
        gold.grid_kept == mutant.grid_kept &&
        gold.fire_load == mutant.fire_load &&
        gold.line_role == mutant.line_role &&
        gold.line_unpaired == mutant.line_unpaired &&
        gold.line_number == mutant.line_number;
    wire outputs_equal = gold_outputs == mutant_outputs;

`ifdef EVEN_FRAMES
    // Frame marks during a line's samples are taken to come an even number of cycles apart, as the
    // partitions' beat gives them. A mutant that inverts last_done on every cycle without an update then
    // matches at each mark, because an update in phase SAMPLES is always the previous mark.
    reg frame_gap_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_gap_odd <= 1'b0;
        else
            frame_gap_odd <= gold.frame ? 1'b1 : ~frame_gap_odd;
    end

    always @*
        assume (!(gold.frame && gold.phase == SAMPLES) || !frame_gap_odd);

    wire last_done_flipped = gold.last_done != mutant.last_done;
    wire last_done_matches = gold.phase != SAMPLES || last_done_flipped == frame_gap_odd;
`else
    // last_done may differ only while the line waits for its first sample
    wire last_done_matches = gold.phase == WAIT_FIRST || gold.last_done == mutant.last_done;
`endif

    always @* begin
        assert (registers_equal);
        assert (last_done_matches);
        assert (outputs_equal);
    end

endmodule
