module sru_top_aligner #(
  parameter NUM_MODULES = 8
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire [NUM_MODULES-1:0]   detect,
  input  wire [8*NUM_MODULES-1:0] detect_mask,
  input  wire [NUM_MODULES-1:0]   missed,
  input  wire [NUM_MODULES-1:0]   error,
  output reg  [NUM_MODULES-1:0]   run_distribution,
  output reg                      read_run,
  output wire                     read_marker_row,
  output wire                     read_second,
  output wire [7:0]               receive_mask,
  output wire                     aligned,
  output reg  [31:0]              realigns,
  output reg  [31:0]              lost_rows
);

  `include "sru_params.vh"

  localparam [1:0] WAITING = 2'd0;
  localparam [1:0] COLLECTING = 2'd1;
  localparam [1:0] RUNNING = 2'd2;
  localparam [1:0] PAUSED = 2'd3;
  localparam [11:0] LAST_BEAT = BEATS_PER_PERIOD - 1;
  localparam [6:0] WINDOW_END = ALIGN_WINDOW;
  localparam BUFFER_BEATS = 128;
  localparam START_LEAD = 3;

  // A detect counts for the next marker only if it lands fewer than BUFFER_BEATS cycles
  // before the partitions read that marker's beat 0, START_LEAD cycles after the last beat.
  localparam [11:0] DETECT_OPEN = BEATS_PER_PERIOD - BUFFER_BEATS + START_LEAD;

  reg  [1:0]             state;
  reg  [NUM_MODULES-1:0] run;
  reg  [NUM_MODULES-1:0] seen;
  reg  [NUM_MODULES-1:0] missed_seen;
  reg  [NUM_MODULES-1:0] wanted;
  reg  [NUM_MODULES-1:0] pending_mask;
  reg                    pending_valid;
  reg  [6:0]             window;
  reg  [11:0]            read_beat;
  reg                    ever_aligned;
  reg                    lost_half;
  reg  [NUM_MODULES-1:0] first_mask;
  reg  [NUM_MODULES-1:0] running_mask;
  wire                   detect_any;
  wire                   running_detect;
  wire [NUM_MODULES-1:0] seen_now;
  wire [NUM_MODULES-1:0] missed_now;
  wire                   first_complete;
  wire                   wanted_complete;
  wire [NUM_MODULES-1:0] marker_mask;
  wire [NUM_MODULES-1:0] added;
  wire                   added_in_time;
  wire                   all_missed;
  wire                   period_end;
  wire                   detect_open;
  wire                   window_over;
  wire                   wanted_error;
  wire                   running_error;
  wire                   starting;
  wire                   realigning;
  wire [NUM_MODULES-1:0] starting_mask;
  integer                module_index;

  // masks reported with this cycle's detects, lowest module first
  always @* begin
    first_mask = {NUM_MODULES{1'b0}};
    running_mask = {NUM_MODULES{1'b0}};
    for (module_index = NUM_MODULES - 1; module_index >= 0; module_index = module_index - 1) begin
      if (detect[module_index]) begin
        first_mask = detect_mask[8*module_index +: NUM_MODULES];
      end
      if (detect[module_index] && run[module_index]) begin
        running_mask = detect_mask[8*module_index +: NUM_MODULES];
      end
    end
  end

  assign detect_any = |detect;
  assign running_detect = |(detect & run);
  assign seen_now = seen | detect;
  assign missed_now = missed_seen | missed;
  assign first_complete = (first_mask != {NUM_MODULES{1'b0}}) && ((first_mask & ~detect) == {NUM_MODULES{1'b0}});
  assign wanted_complete = (wanted & ~seen_now) == {NUM_MODULES{1'b0}};
  assign window_over = window >= WINDOW_END;
  assign wanted_error = |(error & wanted);
  assign running_error = |(error & run);

  // mask of the marker that the reads reach next
  // It is taken from the first running module that detects that marker, or
  // kept when none of them does.
  assign marker_mask = pending_valid ? pending_mask : (running_detect ? running_mask : wanted);
  assign added = marker_mask & ~wanted;
  assign added_in_time = (added & ~seen_now) == {NUM_MODULES{1'b0}};
  assign all_missed = (run & ~missed_now) == {NUM_MODULES{1'b0}};
  assign period_end = read_beat == LAST_BEAT;
  assign detect_open = read_beat >= DETECT_OPEN;

  // realignment from running or paused reads
  assign realigning = ((state == RUNNING) && (running_error || (period_end && all_missed)))
                   || ((state == PAUSED) && (wanted_error || (window_over && !wanted_complete)));

  // alignment state
  // In RUNNING and PAUSED, wanted is the receive mask. The aligner register
  // run rises the cycle after the last detect, the distribution register
  // beside each partition a cycle later, and the partition's start register
  // a cycle after that.
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= WAITING;
      run <= {NUM_MODULES{1'b0}};
      seen <= {NUM_MODULES{1'b0}};
      wanted <= {NUM_MODULES{1'b0}};
      pending_mask <= {NUM_MODULES{1'b0}};
      pending_valid <= 1'b0;
      window <= 7'd0;
      read_run <= 1'b0;
      read_beat <= 12'd0;
      ever_aligned <= 1'b0;
    end else begin
      case (state)
        WAITING: begin
          seen <= detect;
          wanted <= first_mask;
          window <= 7'd1;
          if (detect_any && first_complete) begin
            state <= RUNNING;
            run <= first_mask;
            seen <= {NUM_MODULES{1'b0}};
            window <= 7'd0;
            read_run <= 1'b1;
            read_beat <= 12'd0;
            ever_aligned <= 1'b1;
          end else if (detect_any && (first_mask != {NUM_MODULES{1'b0}})) begin
            state <= COLLECTING;
          end
        end

        COLLECTING: begin
          seen <= seen_now;
          window <= window + 7'd1;
          if (wanted_error) begin
            state <= WAITING;
          end else if (wanted_complete) begin
            state <= RUNNING;
            run <= wanted;
            seen <= {NUM_MODULES{1'b0}};
            window <= 7'd0;
            read_run <= 1'b1;
            read_beat <= 12'd0;
            ever_aligned <= 1'b1;
          end else if (window_over) begin
            state <= WAITING;
          end
        end

        RUNNING: begin
          seen <= detect_open ? seen_now : {NUM_MODULES{1'b0}};
          read_beat <= read_beat + 12'd1;
          if (detect_open && ((seen_now & run) != {NUM_MODULES{1'b0}}) && !window_over) begin
            window <= window + 7'd1;
          end
          if (detect_open && running_detect && !pending_valid) begin
            pending_mask <= running_mask;
            pending_valid <= 1'b1;
          end
          if (realigning) begin
            state <= WAITING;
            run <= {NUM_MODULES{1'b0}};
            wanted <= {NUM_MODULES{1'b0}};
            read_run <= 1'b0;
          end else if (period_end && added_in_time) begin
            run <= marker_mask;
            wanted <= marker_mask;
            seen <= {NUM_MODULES{1'b0}};
            pending_valid <= 1'b0;
            window <= 7'd0;
            read_beat <= 12'd0;
          end else if (period_end) begin
            // An added module's marker came too late to join in step, so
            // every module stops before that marker and all restart
            // together once its last detect has landed.
            state <= PAUSED;
            run <= {NUM_MODULES{1'b0}};
            wanted <= marker_mask;
            pending_valid <= 1'b0;
            read_run <= 1'b0;
            read_beat <= 12'd0;
          end
        end

        default: begin
          seen <= seen_now;
          window <= window + 7'd1;
          if (realigning) begin
            state <= WAITING;
            wanted <= {NUM_MODULES{1'b0}};
          end else if (wanted_complete) begin
            state <= RUNNING;
            run <= wanted;
            seen <= {NUM_MODULES{1'b0}};
            window <= 7'd0;
            read_run <= 1'b1;
            read_beat <= 12'd0;
          end
        end
      endcase
    end
  end

  // markers missed by the running modules, over the detects' span
  always @(posedge clk) begin
    if (!reset_n) begin
      missed_seen <= {NUM_MODULES{1'b0}};
    end else if ((state == RUNNING) && detect_open && !period_end) begin
      missed_seen <= missed_now;
    end else begin
      missed_seen <= {NUM_MODULES{1'b0}};
    end
  end

  // run distribution, one register beside each partition
  always @(posedge clk) begin
    if (!reset_n) begin
      run_distribution <= {NUM_MODULES{1'b0}};
    end else begin
      run_distribution <= run;
    end
  end

  assign aligned = state[1];
  assign read_marker_row = read_run && (read_beat < 12'd2);
  assign read_second = read_beat[0];
  assign receive_mask[NUM_MODULES-1:0] = aligned ? wanted : {NUM_MODULES{1'b0}};

  generate
    if (NUM_MODULES < 8) begin : mask_extension
      assign receive_mask[7:NUM_MODULES] = {(8-NUM_MODULES){1'b0}};
    end
  endgenerate

  // realignments and row slots lost to them
  always @(posedge clk) begin
    if (!reset_n) begin
      realigns <= 32'd0;
      lost_rows <= 32'd0;
      lost_half <= 1'b0;
    end else begin
      if (realigning) begin
        realigns <= realigns + 32'd1;
      end
      if (ever_aligned && !aligned) begin
        lost_half <= !lost_half;
        if (lost_half) begin
          lost_rows <= lost_rows + 32'd1;
        end
      end else begin
        lost_half <= 1'b0;
      end
    end
  end

  // A start from stopped reads is decided in the cycle of the last marker
  // detect of the modules that it starts. The aligner register and the
  // distribution register then bring it to the partitions' start registers
  // three cycles after that detect.
  assign starting = ((state == WAITING) && detect_any && first_complete)
                 || ((state == COLLECTING) && !wanted_error && wanted_complete)
                 || ((state == PAUSED) && !wanted_error && wanted_complete);
  assign starting_mask = (state == WAITING) ? first_mask : wanted;

  wire check_enabled;

  sru_check_enable u_check_enable (
    .clk     (clk),
    .reset_n (reset_n),
    .enabled (check_enabled)
  );

  always @(posedge clk) begin
    if (check_enabled && starting) begin
      assert (((starting_mask & detect) != {NUM_MODULES{1'b0}}) && ((starting_mask & ~seen_now) == {NUM_MODULES{1'b0}}) && (run == {NUM_MODULES{1'b0}}));
    end
  end

endmodule
