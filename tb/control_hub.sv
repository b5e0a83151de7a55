`timescale 1ns/1ps

module control_hub #(
  parameter real PERIOD_NS = 2.7,      // no multiple of the core period, and no edge on a core edge
  parameter real OFFSET_NS = 0.23
) (
  input  logic        start,
  input  int          setup_cycles,    // hub cycles from taking the command to raising ctl_req
  output logic        arming,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [31:0] read_data,
  output logic        ctl_req,
  output logic        ctl_we,
  output logic [15:0] ctl_addr,
  output logic [31:0] ctl_wdata,
  input  logic        ctl_ack,
  input  logic [31:0] ctl_rdata
);

  typedef enum int {IDLE, SETUP, WAIT_ACK, WAIT_RELEASE, DONE} state_t;

  logic   hub_clk;
  state_t state;
  int     countdown;

  initial begin
    hub_clk = 1'b0;
    state = IDLE;
    done = 1'b0;
    arming = 1'b0;
    countdown = 0;
    read_data = '0;
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    #(OFFSET_NS);
    forever #(PERIOD_NS / 2.0) hub_clk = ~hub_clk;
  end

  // four-phase handshake, ctl_ack taken straight on the hub clock
  always @(posedge hub_clk) begin
    case (state)
      IDLE:
        if (start && !ctl_ack) begin
          ctl_we <= write;
          ctl_addr <= address;
          ctl_wdata <= write_data;
          countdown <= setup_cycles;
          arming <= 1'b1;
          state <= SETUP;
        end
      SETUP:
        if (countdown <= 1) begin
          ctl_req <= 1'b1;
          arming <= 1'b0;
          state <= WAIT_ACK;
        end else begin
          countdown <= countdown - 1;
        end
      WAIT_ACK:
        if (ctl_ack) begin
          read_data <= ctl_rdata;
          ctl_req <= 1'b0;
          state <= WAIT_RELEASE;
        end
      WAIT_RELEASE:
        if (!ctl_ack) begin
          done <= 1'b1;
          state <= DONE;
        end
      DONE:
        if (!start) begin
          done <= 1'b0;
          state <= IDLE;
        end
      default: state <= IDLE;
    endcase
  end

endmodule
