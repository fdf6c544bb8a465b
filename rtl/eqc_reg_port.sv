module eqc_reg_port (
  // register port side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_value
);

  // input registers; the master holds the fields while reg_req is high, so the core takes them
  // after the request has crossed
  logic request_seen;
  logic request;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // core side: one access per request, read value held until the next
  logic        request_core;
  logic        done;
  logic [31:0] read_data;

  eqc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign access = request_core & !done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= request_core;
    end
  end

  // kept through a core reset, so a completion seen just before it carries the read's own data
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

  // completion back on reg_clk
  logic done_sync;

  eqc_sync u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (done),
    .q     (done_sync)
  );

  // Handshake. core_running falls as soon as rst_n does, so a completion that is still in the
  // synchronizer when the core resets is never acknowledged: the request stays up and the core
  // carries it out again after reset. The request drops when reg_ack rises, so a core reset
  // after that does not repeat the access. reg_ack drops once master and core are both idle.
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CAPTURED,
    ACKED
  } state_t;

  state_t state;
  logic   complete;
  logic   acknowledge;

  assign complete = done_sync & core_running;

  // reg_rst_n clears reg_ack at once, before the first reg_clk edge after power-up too. This clear
  // is asynchronous and the only path from a reset input to an output.
  assign reg_ack = acknowledge & reg_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      acknowledge <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !done_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (complete) begin
            reg_rdata <= read_data;
            state <= CAPTURED;
          end
        end
        CAPTURED: begin
          if (complete) begin
            request <= 1'b0;
            acknowledge <= 1'b1;
            state <= ACKED;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          if (!request_seen && !done_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
