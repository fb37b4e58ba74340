// Configuration to the core and status snapshots back, by request and acknowledge.
module rsb_config_sync (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        command,
  input  logic [2:0]  control,
  input  logic        window_write,
  input  logic [19:0] window,
  output logic        busy,
  output logic        started,
  output logic        armed,
  output logic        core_ready,
  output logic        log_clear_pending,
  output logic [31:0] fail_count_ring,
  output logic [31:0] drop_count_ring,
  output logic [31:0] unsupported_count_ring,
  output logic [31:0] checked_beats_ring,
  output logic [15:0] log_lost_ring,
  output logic        log_clear_ring,
  output logic        core_started,
  output logic        core_armed,
  output logic [19:0] core_window,
  output logic        log_clear_core,
  input  logic        disarm,
  input  logic [31:0] fail_count,
  input  logic [31:0] drop_count,
  input  logic [31:0] unsupported_count,
  input  logic [31:0] checked_beats,
  input  logic [15:0] log_lost
);

  // RING SIDE
  logic        request;
  logic        acknowledge_ring;
  logic        raise;
  logic        capture;
  logic        command_pending;
  logic        window_pending;
  logic        clear_requested;
  logic        in_flight;
  logic        clear_in_flight;
  logic        command_kept;
  logic        clear_kept;
  logic        payload_command;
  logic        payload_reset_seen;     // raised while CORE_READY was low
  logic [2:0]  payload_control;
  logic [19:0] payload_window;

  // CORE SIDE
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_next;
  logic        request_seen;
  logic        apply_stage;
  logic        acknowledge_stage;
  logic        snapshot_load;
  logic        ready_for_commands;
  logic        captured_command;
  logic [2:0]  captured_control;
  logic        snapshot_started;
  logic        snapshot_armed;
  logic [31:0] snapshot_fail_count;
  logic [31:0] snapshot_drop_count;
  logic [31:0] snapshot_unsupported_count;
  logic [31:0] snapshot_checked_beats;
  logic [15:0] snapshot_log_lost;

  // HANDSHAKE CROSSINGS
  rsb_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  rsb_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  rsb_sync u_core_ready_sync (
    .clk (ring_clk),
    .d   (ready_for_commands),
    .q   (core_ready)
  );

  // REQUEST
  // A request is raised whenever the handshake is idle, so the status
  // snapshot is renewed all the time. Writes wait for the next request.
  assign raise = ~request & ~acknowledge_ring;
  assign capture = request & acknowledge_ring;

  // Commands are dropped here while CORE_READY is low, a waiting one too, so
  // a request never carries both a command and the reset seen bit.
  assign command_kept = (command_pending | command) & core_ready;
  assign clear_kept = (clear_requested | (command & control[2])) & core_ready;

  // After a ring reset the first request carries a command with the cleared
  // CONTROL and WINDOW, which stops and disarms the core.
  always_ff @(posedge ring_clk)
    if (!ring_rst_n) begin
      request <= 1'b0;
      command_pending <= 1'b1;
      window_pending <= 1'b0;
      clear_requested <= 1'b0;
      in_flight <= 1'b0;
      clear_in_flight <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
      command_pending <= 1'b0;
      window_pending <= 1'b0;
      clear_requested <= 1'b0;
      in_flight <= command_kept | window_pending | window_write;
      clear_in_flight <= clear_kept;
    end else begin
      command_pending <= command_kept;
      window_pending <= window_pending | window_write;
      clear_requested <= clear_kept;
      if (capture) begin
        request <= 1'b0;
        in_flight <= 1'b0;
        clear_in_flight <= 1'b0;
      end
    end

  // The payload stays still while the request is open.
  always_ff @(posedge ring_clk)
    if (ring_rst_n && raise) begin
      payload_command <= command_kept;
      payload_reset_seen <= ~core_ready;
      payload_control <= {clear_kept, control[1:0]};
      payload_window <= window;
    end

  assign busy = command_pending | window_pending | in_flight;
  assign log_clear_pending = clear_requested | clear_in_flight;
  assign log_clear_ring = capture & clear_in_flight;

  // STATUS ON THE RING SIDE
  always_ff @(posedge ring_clk)
    if (!ring_rst_n) begin
      started <= 1'b0;
      armed <= 1'b0;
      fail_count_ring <= '0;
      drop_count_ring <= '0;
      unsupported_count_ring <= '0;
      checked_beats_ring <= '0;
      log_lost_ring <= '0;
    end else if (capture) begin
      started <= snapshot_started;
      armed <= snapshot_armed;
      fail_count_ring <= snapshot_fail_count;
      drop_count_ring <= snapshot_drop_count;
      unsupported_count_ring <= snapshot_unsupported_count;
      checked_beats_ring <= snapshot_checked_beats;
      log_lost_ring <= snapshot_log_lost;
    end

  // ACKNOWLEDGE
  // A request is taken in three steps: capture, apply, acknowledge. In reset
  // the acknowledge follows the request, so a request that arrives then is
  // dropped. The acknowledge falls with the request, and rises only if the
  // request is still there, so that one cut short by a ring reset is not
  // answered.
  assign request_seen = request_core & ~acknowledge & ~apply_stage & ~acknowledge_stage;

  always_comb begin
    if (!core_rst_n)
      acknowledge_next = request_core;
    else if (acknowledge_stage)
      acknowledge_next = request_core;
    else
      acknowledge_next = acknowledge & request_core;
  end

  assign snapshot_load = acknowledge_next & ~acknowledge;

  always_ff @(posedge core_clk)
    acknowledge <= acknowledge_next;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      apply_stage <= 1'b0;
      acknowledge_stage <= 1'b0;
    end else begin
      apply_stage <= request_seen;
      acknowledge_stage <= apply_stage;
    end

  // READY FOR COMMANDS
  // A core reset holds commands off until a request raised after the ring side
  // saw CORE_READY low has been captured. A request raised before that may
  // carry a command written while the pin was low, and arrive after a short
  // reset has ended, so it is captured and acknowledged but not applied.
  always_ff @(posedge core_clk)
    if (!core_rst_n)
      ready_for_commands <= 1'b0;
    else if (request_seen && payload_reset_seen)
      ready_for_commands <= 1'b1;

  // CAPTURE
  always_ff @(posedge core_clk)
    if (request_seen) begin
      captured_command <= payload_command & ready_for_commands;
      captured_control <= payload_control;
    end

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      core_window <= '0;
    else if (request_seen)
      core_window <= payload_window;

  // APPLY
  // An unsupported write in the cycle of an ARM command still disarms, since
  // the shadow no longer matches the memory.
  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      core_started <= 1'b0;
      core_armed <= 1'b0;
    end else begin
      if (apply_stage && captured_command)
        core_started <= captured_control[0];
      if (disarm)
        core_armed <= 1'b0;
      else if (apply_stage && captured_command)
        core_armed <= captured_control[1];
    end

  assign log_clear_core = apply_stage & captured_command & captured_control[2];

  // SNAPSHOT ON THE CORE SIDE
  always_ff @(posedge core_clk)
    if (snapshot_load) begin
      snapshot_started <= core_started;
      snapshot_armed <= core_armed;
      snapshot_fail_count <= fail_count;
      snapshot_drop_count <= drop_count;
      snapshot_unsupported_count <= unsupported_count;
      snapshot_checked_beats <= checked_beats;
      snapshot_log_lost <= log_lost;
    end

endmodule
