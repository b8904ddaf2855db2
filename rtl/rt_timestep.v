// Engine timestep, loaded from ts_count and then stepped one timestep at a time.
module rt_timestep (
    input            clk,
    input            rst_n,
    input            scan_en,
    input            ts_strobe,
    input      [7:0] ts_count,
    input            stale,
    output reg [7:0] timestep,
    output reg       timestep_valid,
    output reg [7:0] last_count,
    output           lagging,
    output           ingress_allowed_next
);

    reg        strobe;
    reg  [7:0] target;
    reg  [2:0] step_timer;
    wire       capture_clk;
    wire       timestep_clk;
    wire       timer_clk;
    wire [7:0] lag;
    wire       lag_carry;
    reg  [7:0] timestep_ahead;  // T + 1
    wire       pin_near;
    wire       count_near;
    wire       step_ready;
    wire       step;
    wire       load;

    // PIN CAPTURE
    rt_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (ts_strobe | strobe),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe <= 1'b0;
            last_count <= 8'd0;
        end else begin
            strobe <= ts_strobe;
            if (ts_strobe)
                last_count <= ts_count;
        end
    end

    // LAG
    rt_prefix_adder #(
        .WIDTH (8)
    ) u_lag (
        .a         (target),
        .b         (~timestep),
        .carry_in  (1'b1),
        .sum       (lag),
        .carry_out (lag_carry)
    );

    assign lagging = |lag;

    // INGRESS LAG
    // A spike can transfer at the edge after a strobe, before the target has loaded. The
    // lag is therefore taken against the count at the pins while the strobe is high, and
    // against the captured count after it. A lag of 0 or 1 is an equality with T or T + 1.
    // The result is the lag test for the next edge; spike_ready's flop in the ingress
    // buffer registers it with the buffer's own ready term.
    assign pin_near = (ts_count == timestep) | (ts_count == timestep_ahead);
    assign count_near = (last_count == timestep) | (last_count == timestep_ahead);
    assign ingress_allowed_next = timestep_valid & (ts_strobe ? pin_near : count_near);

    // TIMESTEP
    assign load = strobe & ~timestep_valid;
    assign step = lagging & ~stale & step_ready;

    rt_clock_gate u_timestep_gate (
        .clk         (clk),
        .enable      (strobe | lagging),
        .test_enable (scan_en),
        .gated_clk   (timestep_clk)
    );

    always @(posedge timestep_clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= 8'd0;
            timestep <= 8'd0;
            timestep_ahead <= 8'd1;
            timestep_valid <= 1'b0;
        end else begin
            if (strobe)
                target <= last_count;
            if (load) begin
                timestep <= last_count;
                timestep_ahead <= last_count + 8'd1;
                timestep_valid <= 1'b1;
            end else if (step) begin
                timestep <= timestep + 8'd1;
                timestep_ahead <= timestep_ahead + 8'd1;
            end
        end
    end

    // STEP TIMER
    // The first load restarts the timer like a step. The timer then rests at 7, so
    // the first step after a quiet spell is not delayed.
    assign step_ready = &step_timer;

    rt_clock_gate u_timer_gate (
        .clk         (clk),
        .enable      (load | step | ~step_ready),
        .test_enable (scan_en),
        .gated_clk   (timer_clk)
    );

    always @(posedge timer_clk or negedge rst_n) begin
        if (!rst_n)
            step_timer <= 3'd7;
        else if (load | step)
            step_timer <= 3'd0;
        else if (~step_ready)
            step_timer <= step_timer + 3'd1;
    end

endmodule
