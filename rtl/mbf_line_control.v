module mbf_line_control (
    input             clk,
    input             rst_n,
    input             strobe,
    input             setup_role,
    input      [10:0] setup_line_len,
    input      [3:0]  beam_valid,
    input      [3:0]  beam_first,
    input             status_sent,
    output            accept,
    output            line_active,
    output            strobe_error,
    output reg        fire_load,
    output reg        line_role,
    output reg        line_unpaired,
    output reg [4:0]  line_number,
    output            frame_write,
    output            frame_read,
    output            frame_data,
    output            frame_status,
    output     [10:0] frame_index,
    output     [3:0]  frame_bank
);

    localparam IDLE       = 2'd0;
    localparam WAIT_FIRST = 2'd1;
    localparam SAMPLES    = 2'd2;

    reg        frame;
    reg        first;
    reg        active;
    reg [1:0]  phase;
    reg [10:0] line_len;
    reg [10:0] next_index;
    reg [3:0]  next_bank;
    reg        last_done;
    reg        previous_a;
    reg [10:0] previous_a_len;

    // frame marks from the partitions, which all run on one beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 1'b0;
            first <= 1'b0;
        end else begin
            frame <= |beam_valid;
            first <= |(beam_valid & beam_first);
        end
    end

    // strobe and active both lag the port by one cycle, so active is cleared
    // one cycle after the status word
    assign accept = strobe & ~active;
    assign line_active = active;
    assign strobe_error = strobe & active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            fire_load <= 1'b0;
            line_role <= 1'b0;
            line_unpaired <= 1'b0;
            line_number <= 5'd0;
            line_len <= 11'd0;
            previous_a <= 1'b0;
            previous_a_len <= 11'd0;
        end else begin
            fire_load <= accept;
            if (accept) begin
                active <= 1'b1;
                line_role <= setup_role;
                line_unpaired <= setup_role & ~(previous_a & (previous_a_len == setup_line_len));
                line_number <= line_number + 5'd1;
                line_len <= setup_line_len;
                previous_a <= 1'b0;
            end else if (status_sent) begin
                active <= 1'b0;
                if (!line_role) begin
                    previous_a <= 1'b1;
                    previous_a_len <= line_len;
                end
            end
        end
    end

    // sample index, from the frame that the partitions mark as sample 0
    wire sample = frame & (phase == WAIT_FIRST ? first : (phase == SAMPLES) & ~last_done);
    wire closing = frame & (phase == SAMPLES) & last_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            next_index <= 11'd0;
            last_done <= 1'b0;
        end else if (accept) begin
            phase <= WAIT_FIRST;
            next_index <= 11'd0;
            last_done <= 1'b0;
        end else if (sample) begin
            phase <= SAMPLES;
            next_index <= next_index + 11'd1;
            last_done <= next_index == line_len;
        end else if (closing) begin
            phase <= IDLE;
        end
    end

    // bank of the next sample, decoded a frame ahead
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_bank <= 4'b0001;
        else
            next_bank <= 4'b0001 << next_index[10:9];
    end

    assign frame_write = sample & ~line_role;
    assign frame_data = sample & line_role;
    assign frame_read = sample & line_role & ~line_unpaired;
    assign frame_status = closing;
    assign frame_index = next_index;
    assign frame_bank = next_bank;

endmodule
