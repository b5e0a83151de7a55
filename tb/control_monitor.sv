`timescale 1ns/1ps

module control_monitor (
  input  logic        clk,
  input  logic        enable,
  input  logic        rst_n,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic        ctl_ack,
  input  logic [31:0] ctl_rdata,
  input  logic [99:0] expect_before,   // {mode, lo, hi, aux} if performed before a reset
  input  logic [99:0] expect_after,    // the same if held over a reset
  output int          errors,
  output int          accesses,
  output logic        idle,
  output logic        held_last,       // the last completed access was held over a reset
  output logic [31:0] id_value,
  output int          request_edge
);

  localparam int MODE_NONE = 0, MODE_MASK = 1, MODE_RANGE = 2, MODE_PROBE = 3, MODE_RACE = 4;
  localparam int HELD_LIMIT = 64;
  localparam int PROBES = 64;

  typedef enum int {IDLE, PENDING, PERFORMED, ACKED, RELEASE, HELD} state_t;

  // SAMPLED INPUTS
  int   edge_no;
  logic req_sampled, we_sampled, rst_sampled;
  logic [15:0] addr_sampled;

  always @(posedge clk) begin
    edge_no <= edge_no + 1;
    req_sampled <= ctl_req;
    we_sampled <= ctl_we;
    addr_sampled <= ctl_addr;
    rst_sampled <= rst_n;
  end

  // RESET TRACKING
  int   reset_low, reset_high, previous_exit;
  logic rst_last;

  function automatic bit in_reset(int n);
    if (n < previous_exit)
      return 1;
    return reset_low > 0 && n >= reset_low + 4 && (reset_high < 0 || n < reset_high + 4);
  endfunction

  function automatic int reset_exit();
    return reset_high < 0 ? 32'h7fffffff : reset_high + 4;
  endfunction

  // ACCESS STATE
  state_t       state;
  int           due_edge, release_edge;
  logic         is_write, held, checked_value;
  logic [15:0]  addr;
  logic [99:0]  before_check, after_check, active_check;
  logic [31:0]  captured;
  logic         probe_set [PROBES];
  logic         probe_bit [PROBES];
  int           reports;

  initial begin
    edge_no = 0;
    errors = 0;
    accesses = 0;
    reports = 0;
    state = IDLE;
    reset_low = -1;
    reset_high = -1;
    previous_exit = 0;
    rst_last = 1'b1;
    held_last = 1'b0;
    id_value = '0;
    request_edge = 0;
    idle = 1'b1;
    for (int i = 0; i < PROBES; i++) begin
      probe_set[i] = 1'b0;
      probe_bit[i] = 1'b0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (reports < 30)
      $display("ERROR control mismatch at edge %0d: %s (ctl_ack %b, ctl_rdata %08h, request sampled at %0d)",
               edge_no, text, ctl_ack, ctl_rdata, request_edge);
    reports++;
  endfunction

  function automatic bit value_ok(logic [31:0] value, logic [99:0] check);
    logic [3:0]  mode = check[99:96];
    logic [31:0] lo = check[95:64];
    logic [31:0] hi = check[63:32];
    case (int'(mode))
      MODE_NONE:  return 1'b1;
      MODE_RANGE: return value >= lo && value <= hi;
      default:    return (value & hi) == (lo & hi);
    endcase
  endfunction

  // Probe reads find the edge X at which the hardware sets STATUS.ALIGN_ERROR (read at F+d sees it for d > X).
  // A W1C at F+w then leaves the bit set exactly when w <= X, that is when the probe at d = w read 0.
  function automatic void probe_or_race(logic [31:0] value, logic [99:0] check);
    int index = int'(check[15:0]);
    int ones = 0;
    int first_one = PROBES;
    int last_zero = -1;
    if (int'(check[99:96]) == MODE_PROBE) begin
      probe_set[index] = 1'b1;
      probe_bit[index] = value[0];
      return;
    end
    if (int'(check[99:96]) != MODE_RACE)
      return;
    for (int i = 0; i < PROBES; i++)
      if (probe_set[i]) begin
        if (probe_bit[i]) begin
          ones++;
          if (i < first_one) first_one = i;
        end else if (i > last_zero) begin
          last_zero = i;
        end
      end
    if (!probe_set[index])
      fail($sformatf("no probe read for the STATUS write at offset %0d", index));
    else if (ones == 0 || last_zero < 0 || last_zero > first_one)
      fail("probe reads of STATUS.ALIGN_ERROR do not rise once inside the probe window");
    else if (value[0] != !probe_bit[index])
      fail($sformatf("STATUS.ALIGN_ERROR is %0d after a W1C at offset %0d, the hardware sets it at offset %0d",
                     value[0], index, first_one - 1));
  endfunction

  function automatic void check_read(logic [31:0] value, logic [99:0] check);
    if (!value_ok(value, check))
      fail($sformatf("read of %04h returned %08h, expected mode %0d lo %08h hi %08h", addr, value,
                     check[99:96], check[95:64], check[63:32]));
    probe_or_race(value, check);
    if (addr == 16'h0000)
      id_value = value;
  endfunction

  // EDGE BY EDGE
  always @(negedge clk) begin
    int n;
    n = edge_no;

    if (!rst_sampled && rst_last) begin
      previous_exit = reset_low > 0 && reset_high >= 0 ? reset_high + 4 : previous_exit;
      reset_low = n;
      reset_high = -1;
    end else if (rst_sampled && !rst_last) begin
      reset_high = n;
    end
    rst_last = rst_sampled;

    if (enable) begin
      case (state)
        IDLE: begin
          if (req_sampled) begin
            request_edge = n;
            due_edge = n + 2;
            is_write = we_sampled;
            addr = addr_sampled;
            before_check = expect_before;
            after_check = expect_after;
            held = in_reset(n);
            state = PENDING;
          end
        end
        PENDING: begin
          held |= in_reset(n);
          if (n == due_edge)
            state = held ? HELD : PERFORMED;
        end
        PERFORMED: begin
          // Performed at j+3 with the acknowledge due at j+4, where the block enters reset: the access may
          // stand or be held over the reset, and the port shows which.
          if (in_reset(n) && !ctl_ack)
            state = HELD;
          else begin
            state = ACKED;
            active_check = before_check;
            held_last = 1'b0;
            checked_value = 1'b0;
          end
        end
        ACKED: begin
          if (!req_sampled) begin
            release_edge = n;
            state = RELEASE;
          end
        end
        RELEASE: begin
          if (req_sampled)
            fail("ctl_req rose again before ctl_ack fell");
        end
        HELD: begin
          if (ctl_ack) begin
            if (n - 1 < due_edge || in_reset(n - 1) || reset_high < 0)
              fail($sformatf("held request acknowledged at %0d, before the reset ended", n));
            state = ACKED;
            active_check = after_check;
            held_last = 1'b1;
            checked_value = 1'b0;
          end else if (reset_high >= 0 && !in_reset(n)
                       && n > (due_edge > reset_exit() ? due_edge : reset_exit()) + HELD_LIMIT) begin
            fail("request held over a reset was never acknowledged");
            state = IDLE;
          end
        end
        default: ;
      endcase

      // expected port values after edge n
      case (state)
        IDLE, PENDING: begin
          if (ctl_ack !== 1'b0 || ctl_rdata !== '0)
            fail("ctl_ack and ctl_rdata must be zero with no access performed");
        end
        PERFORMED: begin
          if (ctl_ack !== 1'b0)
            fail("ctl_ack rose at s + 2");
          if (ctl_rdata !== '0 && (is_write || !value_ok(ctl_rdata, before_check)))
            fail("ctl_rdata at s + 2 is neither zero nor the value read");
        end
        HELD: begin
          if (ctl_ack !== 1'b0)
            fail("ctl_ack high while a request is held over a reset");
          if (ctl_rdata !== '0 && (is_write || !value_ok(ctl_rdata, after_check)
                                   && !value_ok(ctl_rdata, before_check)))
            fail("ctl_rdata is neither zero nor a value read while a request is held");
        end
        ACKED, RELEASE: begin
          if (state == RELEASE && n == release_edge + 2) begin
            if (ctl_ack !== 1'b0 || ctl_rdata !== '0)
              fail("ctl_ack and ctl_rdata must change to zero at t + 2");
            state = IDLE;
            accesses++;
          end else begin
            if (ctl_ack !== 1'b1)
              fail("ctl_ack fell before t + 2");
            if (is_write && ctl_rdata !== '0)
              fail("ctl_rdata not zero during a write acknowledge");
            if (!is_write) begin
              if (!checked_value) begin
                captured = ctl_rdata;
                check_read(ctl_rdata, active_check);
                checked_value = 1'b1;
              end else if (ctl_rdata !== captured) begin
                fail("ctl_rdata changed while ctl_ack is high");
              end
            end
          end
        end
        default: ;
      endcase
    end
    idle = state == IDLE;
  end

endmodule
