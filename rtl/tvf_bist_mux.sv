// BIST port and sequencer
module tvf_bist_mux
  import tvf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // test controller port
  input  logic             port_en,
  input  logic             port_men,
  input  logic             port_wen,
  input  logic             port_ren,
  input  logic [3:0]       port_sel,
  input  logic [8:0]       port_addr,
  input  logic [63:0]      port_din,
  input  logic [63:0]      port_bm,
  output logic             port_ready,
  output logic [63:0]      port_dout,

  // bank mux of each cache logical bank, read registers of L0 and L1
  input  logic [3:0][63:0] bank_rdata,
  input  logic [1:0][63:0] line_rdata,

  // pipeline control
  output logic             bist_hold,
  output logic             bist_flush,
  output logic             bist_clear,
  output logic             bist_mode,
  output logic             bist_quiet,

  // macro test pins
  output logic [9:0]       bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  output logic [63:0]      bist_bm
);

  localparam int MACROS = 10;
  localparam int COUNT_BITS = $clog2(DRAIN_CYCLES + 1);

  typedef enum logic [3:0] {
    FUNCTIONAL,
    DRAIN,
    FLUSH,
    GUARD,
    MODE_ON,
    TEST,
    EXIT_LAST,
    EXIT_IDLE,
    MODE_OFF,
    CLEAR
  } state_t;

  state_t                state;
  state_t                state_next;
  logic                  mode_next;
  logic                  quiet_next;
  logic [COUNT_BITS-1:0] drain_count;
  logic                  enable;
  logic                  request;
  logic [3:0]            select;
  logic [1:0]            read_pipe;
  logic [1:0][3:0]       select_pipe;
  logic [63:0]           read_data;

  // register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      request <= 1'b0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      select <= '0;
    end else begin
      enable <= port_en;
      request <= port_men & port_ready;
      for (int i = 0; i < MACROS; i++) begin
        bist_men[i] <= port_men & port_ready & (port_sel == 4'(i));
      end
      bist_wen <= port_wen;
      bist_ren <= port_ren;
      bist_addr <= port_addr;
      select <= port_sel;
    end
  end

  always_ff @(posedge clk) begin
    bist_din <= port_din;
    bist_bm <= port_bm;
  end

  // step the sequencer
  always_comb begin
    state_next = state;
    case (state)
      FUNCTIONAL: begin
        if (enable) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count == '0) begin
          state_next = FLUSH;
        end
      end
      FLUSH: state_next = GUARD;
      GUARD: state_next = MODE_ON;
      MODE_ON: begin
        if (enable) begin
          state_next = TEST;
        end else begin
          state_next = EXIT_IDLE;
        end
      end
      TEST: begin
        if (!enable) begin
          state_next = EXIT_LAST;
        end
      end
      EXIT_LAST: state_next = EXIT_IDLE;
      EXIT_IDLE: state_next = MODE_OFF;
      MODE_OFF: state_next = CLEAR;
      CLEAR: state_next = FUNCTIONAL;
      default: state_next = FUNCTIONAL;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FUNCTIONAL;
      drain_count <= '0;
    end else begin
      state <= state_next;
      if (state == FUNCTIONAL) begin
        drain_count <= COUNT_BITS'(DRAIN_CYCLES - 1);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // decode the macro controls
  always_comb begin
    mode_next = 1'b0;
    quiet_next = 1'b1;
    case (state_next)
      FUNCTIONAL, DRAIN: quiet_next = 1'b0;
      MODE_ON, TEST, EXIT_LAST, EXIT_IDLE: mode_next = 1'b1;
      default: ;
    endcase
  end

  // Drive every control from its own flop so that the macros' A_BIST_EN and the quiet enables never glitch.
  // The mode changes only with both neighbouring cycles free of any macro access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
      bist_flush <= 1'b0;
      bist_clear <= 1'b0;
      bist_mode <= 1'b0;
      bist_quiet <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      bist_hold <= state_next != FUNCTIONAL;
      bist_flush <= state_next == FLUSH;
      bist_clear <= state_next == CLEAR;
      bist_mode <= mode_next;
      bist_quiet <= quiet_next;
      port_ready <= state_next == TEST;
    end
  end

  // follow a read to the macro read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      select_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], request & bist_ren};
      select_pipe <= {select_pipe[0], select};
    end
  end

  // Select the read data. Cache macros b and b + 2 share the mux of logical bank {b[2], b[0]}, which has
  // already picked the macro that was read.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < 8; i++) begin
      if (select_pipe[1] == 4'(i)) begin
        read_data = bank_rdata[(i / 4) * 2 + i % 2];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (select_pipe[1] == 4'(8 + i)) begin
        read_data = line_rdata[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_dout <= '0;
    end else if (read_pipe[1]) begin
      port_dout <= read_data;
    end
  end

endmodule
