// ---------------------------------------------------------------------------
// epd_recip_tb.sv  Reciprocal unit against the model's vectors
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_recip_tb;

  localparam int MAX_VECTORS = 80000;
  localparam int LATENCY     = 5;
  localparam int PRINT_LIMIT = 10;

  logic clk = 1'b0;
  logic reset;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic [2:0]       req_valid;
  logic [2:0]       req_ready;
  logic [2:0][31:0] req_x;
  logic [2:0][3:0]  req_tag;
  logic [2:0]       rsp_valid;
  logic [2:0][15:0] rsp_r;
  logic [2:0][4:0]  rsp_n;
  logic [2:0]       rsp_flag;
  logic [2:0][3:0]  rsp_tag;

  epd_recip dut (
    .clk         (clk),
    .reset       (reset),
    .a_req_valid (req_valid[0]),
    .a_req_ready (req_ready[0]),
    .a_req_x     (req_x[0]),
    .a_req_tag   (req_tag[0]),
    .a_rsp_valid (rsp_valid[0]),
    .a_rsp_r     (rsp_r[0]),
    .a_rsp_n     (rsp_n[0]),
    .a_rsp_flag  (rsp_flag[0]),
    .a_rsp_tag   (rsp_tag[0]),
    .c_req_valid (req_valid[1]),
    .c_req_ready (req_ready[1]),
    .c_req_x     (req_x[1]),
    .c_req_tag   (req_tag[1]),
    .c_rsp_valid (rsp_valid[1]),
    .c_rsp_r     (rsp_r[1]),
    .c_rsp_n     (rsp_n[1]),
    .c_rsp_flag  (rsp_flag[1]),
    .c_rsp_tag   (rsp_tag[1]),
    .m_req_valid (req_valid[2]),
    .m_req_ready (req_ready[2]),
    .m_req_x     (req_x[2]),
    .m_req_tag   (req_tag[2]),
    .m_rsp_valid (rsp_valid[2]),
    .m_rsp_r     (rsp_r[2]),
    .m_rsp_n     (rsp_n[2]),
    .m_rsp_flag  (rsp_flag[2]),
    .m_rsp_tag   (rsp_tag[2])
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [59:0] vectors [MAX_VECTORS];
  int          vector_count;
  int          next_vector;

  function automatic logic [31:0] vector_x(int index);
    return vectors[index][59:28];
  endfunction

  function automatic logic [15:0] vector_r(int index);
    return vectors[index][27:12];
  endfunction

  function automatic logic [4:0] vector_n(int index);
    return vectors[index][8:4];
  endfunction

  function automatic logic vector_flag(int index);
    return vectors[index][0];
  endfunction

  // ---------------------------------------------------------------------------
  // Checking state
  // ---------------------------------------------------------------------------

  // Expected results by the cycle in which they are due, modulo 8
  bit         due_valid [3][8];
  int         due_index [3][8];
  logic [3:0] due_tag   [3][8];
  int       in_flight;
  logic [2:0] transferred;
  int       request_index [3];
  int       request_since [3];
  int       cycle;
  int       errors;
  int       checked;
  int       grants [3];
  int       contested;
  int       busy_percent [3];

  function automatic void complain(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Responses of this cycle, registered at the last rising edge
  task automatic check_responses();
    for (int port = 0; port < 3; port++) begin
      bit         expected;
      int         index;
      logic [3:0] tag;
      expected = due_valid[port][cycle % 8];
      index    = due_index[port][cycle % 8];
      tag      = due_tag[port][cycle % 8];
      due_valid[port][cycle % 8] = 1'b0;
      if (rsp_valid[port] !== expected) begin
        complain($sformatf("port %0d rsp_valid %b, expected %b", port, rsp_valid[port], expected));
      end
      if (expected) begin
        checked++;
        in_flight--;
        if (rsp_r[port] !== vector_r(index) || rsp_n[port] !== vector_n(index) ||
            rsp_flag[port] !== vector_flag(index) || rsp_tag[port] !== tag) begin
          complain($sformatf("port %0d x %0d: r %0d n %0d flag %b tag %0d, expected %0d %0d %b %0d",
                             port, vector_x(index), rsp_r[port], rsp_n[port], rsp_flag[port],
                             rsp_tag[port], vector_r(index), vector_n(index), vector_flag(index), tag));
        end
      end
    end
  endtask

  // New requests; a request is held until it transfers
  task automatic drive_requests();
    for (int port = 0; port < 3; port++) begin
      if (!req_valid[port] && next_vector < vector_count && $urandom_range(99) < busy_percent[port]) begin
        req_valid[port]     = 1'b1;
        req_x[port]         = vector_x(next_vector);
        req_tag[port]       = 4'($urandom_range(15));
        request_index[port] = next_vector;
        request_since[port] = cycle;
        next_vector++;
      end
    end
  endtask

  // Expected grant: the array, then the older of cavity and moment, the cavity on a tie
  task automatic check_grants();
    int expected;
    int granted;
    int count;
    expected = -1;
    if (req_valid[0]) begin
      expected = 0;
    end else if (req_valid[1] && req_valid[2]) begin
      expected = request_since[2] < request_since[1] ? 2 : 1;
      contested++;
    end else if (req_valid[1]) begin
      expected = 1;
    end else if (req_valid[2]) begin
      expected = 2;
    end
    granted = -1;
    count   = 0;
    for (int port = 0; port < 3; port++) begin
      if (req_valid[port] && req_ready[port]) begin
        granted = port;
        count++;
      end
    end
    if (count > 1) begin
      complain($sformatf("%0d grants in one cycle", count));
    end
    if (granted != expected) begin
      complain($sformatf("grant to port %0d, expected %0d", granted, expected));
    end
    transferred = req_valid & req_ready;
    for (int port = 0; port < 3; port++) begin
      if (transferred[port]) begin
        due_valid[port][(cycle + LATENCY + 1) % 8] = 1'b1;
        due_index[port][(cycle + LATENCY + 1) % 8] = request_index[port];
        due_tag[port][(cycle + LATENCY + 1) % 8]   = req_tag[port];
        in_flight++;
        grants[port]++;
      end
    end
  endtask

  // Transfers of the last rising edge
  task automatic retire_transfers();
    for (int port = 0; port < 3; port++) begin
      if (transferred[port]) begin
        req_valid[port] = 1'b0;
        req_x[port]     = 'x;
        req_tag[port]   = 'x;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/datapath/vec/recip.hex";
    end
    // All ones marks the end, since the padding bits of a vector are 0
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '1) begin
      vector_count++;
    end
    if (vector_count < 1000) begin
      $display("BENCH FAIL only %0d vectors in %s", vector_count, path);
      $finish;
    end

    errors      = 0;
    checked     = 0;
    contested   = 0;
    cycle       = 0;
    in_flight   = 0;
    transferred = '0;
    due_valid   = '{default: '{default: 1'b0}};
    next_vector = 0;
    for (int port = 0; port < 3; port++) begin
      req_valid[port] = 1'b0;
      req_x[port]     = 'x;
      req_tag[port]   = 'x;
      grants[port]    = 0;
    end

    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Load phases: each client alone at full rate, then mixed random loads
    while (next_vector < vector_count || in_flight > 0 ||
           req_valid[0] || req_valid[1] || req_valid[2]) begin
      @(negedge clk);
      cycle++;
      if (cycle % 2000 == 1) begin
        case ((cycle / 2000) % 6)
          0: busy_percent = '{100, 0, 0};
          1: busy_percent = '{0, 100, 0};
          2: busy_percent = '{0, 0, 100};
          3: busy_percent = '{30, 60, 60};
          4: busy_percent = '{0, 70, 70};
          default: busy_percent = '{10, 35, 35};
        endcase
      end
      check_responses();
      retire_transfers();
      drive_requests();
      #0.2;
      check_grants();
      if (cycle > 40 * MAX_VECTORS) begin
        complain("watchdog");
        break;
      end
    end

    repeat (LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      check_responses();
      retire_transfers();
      transferred = '0;
    end

    $display("checked %0d results, grants %0d %0d %0d, %0d contested cycles", checked, grants[0], grants[1],
             grants[2], contested);
    if (checked != vector_count) begin
      complain($sformatf("%0d results for %0d vectors", checked, vector_count));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
