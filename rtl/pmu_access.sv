// Core-side access control: request register, top registers, response gather and interrupts.
module pmu_access (
  input  logic         clk,
  input  logic         rst_n,            // core reset, synchronized to clk
  input  logic         reg_rst_n,        // register reset, synchronized to clk
  input  logic         request,          // from the reg_clk domain
  input  logic         request_write,    // held in the reg_clk domain
  input  logic [11:0]  request_address,  // held in the reg_clk domain
  input  logic [63:0]  request_data,     // held in the reg_clk domain
  input  logic [7:0]   init_busy,
  input  logic [7:0]   rsp_valid,
  input  logic [511:0] rsp_data,
  input  logic [7:0]   thread_irq,
  output logic [7:0]   req_sel,
  output logic         req_write,
  output logic         req_control,
  output logic [7:0]   req_index,
  output logic [63:0]  req_wdata,
  output logic [7:0]   enable,
  output logic [63:0]  read_data,
  output logic         done,
  output logic [7:0]   irq
);

  logic         handshake_rst_n;
  logic         reg_rst_q;       // reg_rst_n one clk edge later
  logic         request_seen;
  logic         initialized;
  logic         top_hit;
  logic [7:0]   target;
  logic         start;
  logic [7:0]   select;          // partition that owes the answer
  logic         top_pending;     // top register access, answered at the next edge
  logic         busy;
  logic         drop;            // the answer of the access in flight is discarded
  logic [7:0]   answered;
  logic         partition_hit;
  logic [63:0]  gathered;
  logic [63:0]  top_value;
  logic         answer;
  logic [63:0]  answer_data;
  logic [23:0]  route;
  logic [7:0]   routed;
  logic [2:0]   access_age;

  // Either reset clears this side of the handshake. The register reset leaves
  // an access in flight, the top registers and the partitions alone.
  assign handshake_rst_n = rst_n & reg_rst_n;

  // REQUEST SYNCHRONIZER
  pmu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // REGISTER RESET AT A CLOCK EDGE
  // reg_rst_n falls at any moment, so it reaches start and drop through this
  // register alone, which every load of start then sees change at the same
  // edge. It needs no reset: every edge loads it.
  always_ff @(posedge clk) begin
    reg_rst_q <= reg_rst_n;
  end

  // DECODE
  assign initialized = ~|init_busy;
  assign top_hit     = request_address[11] & (request_address[10:2] == 9'b000_111100) & (request_address[1:0] != 2'b11);

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      target[t] = ~top_hit & (request_address[10:8] == 3'(t));
    end
  end

  assign busy  = top_pending | (|select);
  assign start = request_seen & ~done & ~busy & initialized & rst_n & reg_rst_q;

  // REQUEST REGISTER
  // Loads at E0. The held address and data have been stable since before the
  // request level rose.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write   <= 1'b0;
      req_control <= 1'b0;
      req_index   <= '0;
      req_wdata   <= '0;
    end else if (start) begin
      req_write   <= request_write;
      req_control <= request_address[11];
      req_index   <= request_address[7:0];
      req_wdata   <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_sel     <= '0;
      top_pending <= 1'b0;
    end else begin
      req_sel     <= start ? target : '0;
      top_pending <= start & top_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else if (start) begin
      select <= target;
    end else if (partition_hit) begin
      select <= '0;
    end
  end

  // RESPONSE GATHER
  always_comb begin
    gathered = '0;
    for (int t = 0; t < 8; t++) begin
      answered[t] = rsp_valid[t] & select[t];
      gathered    = gathered | (rsp_data[64*t +: 64] & {64{select[t]}});
    end
  end

  assign partition_hit = |answered;

  // TOP REGISTERS
  always_comb begin
    case (req_index[1:0])
      2'd0:    top_value = {56'd0, enable};
      2'd1:    top_value = {40'd0, route};
      default: top_value = {63'd0, initialized};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      route  <= 24'hFAC688;
    end else if (top_pending && req_write) begin
      if (req_index[1:0] == 2'd0) begin
        enable <= req_wdata[7:0];
      end
      if (req_index[1:0] == 2'd1) begin
        route <= req_wdata[23:0];
      end
    end
  end

  // READ REGISTER
  assign answer      = top_pending | partition_hit;
  assign answer_data = req_write ? '0 : (top_pending ? top_value : gathered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (answer) begin
      read_data <= answer_data;
    end
  end

  // DONE LEVEL
  // A register reset during an access lets it finish here, but its answer
  // raises no done, so the next transfer cannot pick up a stale result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else if (answer) begin
      drop <= 1'b0;
    end else if (!reg_rst_q) begin
      drop <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      done <= 1'b0;
    end else if (answer && !drop) begin
      done <= 1'b1;
    end else if (!request_seen) begin
      done <= 1'b0;
    end
  end

  // INTERRUPT ROUTING
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      routed[l] = 1'b0;
      for (int t = 0; t < 8; t++) begin
        routed[l] = routed[l] | (thread_irq[t] & (route[3*t +: 3] == 3'(l)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= '0;
    end else begin
      irq <= routed;
    end
  end

  // ACCESS LATENCY CHECK
  // A counter access must load the read register by E0 + 8.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      access_age <= '0;
    end else begin
      access_age <= access_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (|select) && !req_control && (access_age == 3'd7)) begin
      assert (partition_hit);
    end
  end

endmodule
