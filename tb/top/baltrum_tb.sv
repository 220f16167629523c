`timescale 1ns / 1ps

module baltrum_tb;

  import baltrum_model_pkg::*;
  import baltrum_reference_pkg::*;

  localparam int PORTS = 4;
  localparam int SLICES = 8;
  localparam int VAULTS = 4;
  localparam int LINK_CREDITS = 8;
  localparam int WAYS = 4;
  localparam int VAULT_DEPTH = 8;
  localparam int CUBE_TAGS = 128;
  localparam int REPLAY_SLOTS = 8;
  localparam int LATENCY_LIMIT = 10;
  localparam int QUIET_CYCLES = 40;
  localparam longint WATCHDOG_CYCLES = 60000;

  // minimum reset lengths from Baltrum-AOS interface, Resets
  localparam int CORE_RESET_CYCLES = 5;
  localparam int AXI_RESET_CYCLES = 2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SCRATCH = 12'h00C;
  localparam logic [11:0] REQUEST_COUNT = 12'h010;
  localparam logic [11:0] RESPONSE_COUNT = 12'h014;
  localparam logic [11:0] MERGE_COUNT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4241_4C54;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct {
    logic [127:0] request;
    bit ranged;
    logic [63:0] low;
    logic [63:0] high;
  } offer_t;

  typedef struct {
    int port;
    logic [10:0] tag;
    logic [39:0] address;
    int opcode;
    logic [63:0] operand;
    expectation_t expectation;
    longint accept_edge;
    bit ranged;
    logic [63:0] low;
    logic [63:0] high;
    longint dispatch;
    bit linked;
    logic [63:0] link_data;
    bit link_error;
  } pending_t;

  // clocks
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // From a random or all-ones start, the slices' reset stages may read high until the
  // core reset has passed them, and no state means anything before that: the design's
  // assertions wait for the reset (turned on again at edge 4 of the core reset).
  initial $assertoff;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic host_req_valid [PORTS];
  logic host_req_ready [PORTS];
  logic [127:0] host_req_data [PORTS];
  logic host_rsp_valid [PORTS];
  logic host_rsp_ready [PORTS];
  logic [79:0] host_rsp_data [PORTS];
  logic link_req_valid [SLICES];
  logic [127:0] link_req_data [SLICES];
  logic [3:0] link_req_credit [SLICES];
  logic link_rsp_valid [SLICES];
  logic [79:0] link_rsp_data [SLICES];
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  baltrum_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .host0_req_valid(host_req_valid[0]),
    .host0_req_ready(host_req_ready[0]),
    .host0_req_data(host_req_data[0]),
    .host0_rsp_valid(host_rsp_valid[0]),
    .host0_rsp_ready(host_rsp_ready[0]),
    .host0_rsp_data(host_rsp_data[0]),
    .host1_req_valid(host_req_valid[1]),
    .host1_req_ready(host_req_ready[1]),
    .host1_req_data(host_req_data[1]),
    .host1_rsp_valid(host_rsp_valid[1]),
    .host1_rsp_ready(host_rsp_ready[1]),
    .host1_rsp_data(host_rsp_data[1]),
    .host2_req_valid(host_req_valid[2]),
    .host2_req_ready(host_req_ready[2]),
    .host2_req_data(host_req_data[2]),
    .host2_rsp_valid(host_rsp_valid[2]),
    .host2_rsp_ready(host_rsp_ready[2]),
    .host2_rsp_data(host_rsp_data[2]),
    .host3_req_valid(host_req_valid[3]),
    .host3_req_ready(host_req_ready[3]),
    .host3_req_data(host_req_data[3]),
    .host3_rsp_valid(host_rsp_valid[3]),
    .host3_rsp_ready(host_rsp_ready[3]),
    .host3_rsp_data(host_rsp_data[3]),
    .link0_req_valid(link_req_valid[0]),
    .link0_req_data(link_req_data[0]),
    .link0_req_credit(link_req_credit[0]),
    .link0_rsp_valid(link_rsp_valid[0]),
    .link0_rsp_data(link_rsp_data[0]),
    .link1_req_valid(link_req_valid[1]),
    .link1_req_data(link_req_data[1]),
    .link1_req_credit(link_req_credit[1]),
    .link1_rsp_valid(link_rsp_valid[1]),
    .link1_rsp_data(link_rsp_data[1]),
    .link2_req_valid(link_req_valid[2]),
    .link2_req_data(link_req_data[2]),
    .link2_req_credit(link_req_credit[2]),
    .link2_rsp_valid(link_rsp_valid[2]),
    .link2_rsp_data(link_rsp_data[2]),
    .link3_req_valid(link_req_valid[3]),
    .link3_req_data(link_req_data[3]),
    .link3_req_credit(link_req_credit[3]),
    .link3_rsp_valid(link_rsp_valid[3]),
    .link3_rsp_data(link_rsp_data[3]),
    .link4_req_valid(link_req_valid[4]),
    .link4_req_data(link_req_data[4]),
    .link4_req_credit(link_req_credit[4]),
    .link4_rsp_valid(link_rsp_valid[4]),
    .link4_rsp_data(link_rsp_data[4]),
    .link5_req_valid(link_req_valid[5]),
    .link5_req_data(link_req_data[5]),
    .link5_req_credit(link_req_credit[5]),
    .link5_rsp_valid(link_rsp_valid[5]),
    .link5_rsp_data(link_rsp_data[5]),
    .link6_req_valid(link_req_valid[6]),
    .link6_req_data(link_req_data[6]),
    .link6_req_credit(link_req_credit[6]),
    .link6_rsp_valid(link_rsp_valid[6]),
    .link6_rsp_data(link_rsp_data[6]),
    .link7_req_valid(link_req_valid[7]),
    .link7_req_data(link_req_data[7]),
    .link7_req_credit(link_req_credit[7]),
    .link7_rsp_valid(link_rsp_valid[7]),
    .link7_rsp_data(link_rsp_data[7]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cube link controllers, reset by rst_n like the real ones
  for (genvar s = 0; s < SLICES; s++) begin : link
    cube_link_model cube (
      .clk(clk),
      .rst_n(rst_n),
      .link_req_valid(link_req_valid[s]),
      .link_req_data(link_req_data[s]),
      .link_req_credit(link_req_credit[s]),
      .link_rsp_valid(link_rsp_valid[s]),
      .link_rsp_data(link_rsp_data[s])
    );
  end

  // Each process draws from a generator of its own, seeded from the run's
  // seed. Verilator's $urandom is one stream for all processes, and a build
  // with coverage or mutants orders processes differently, so the stimulus
  // of a run would otherwise change from one build to the next.
  typedef enum int {STREAM_TEST, STREAM_TRAFFIC, STREAM_PRESSURE, STREAM_PORTS, STREAM_AXI, STREAMS} stream_t;
  logic [63:0] random_state [STREAMS];
  stream_t drawing;

  function automatic void seed_streams();
    int seed;
    logic [63:0] state;
    seed = 1;
    void'($value$plusargs("verilator+seed+%d", seed));
    for (int stream = 0; stream < STREAMS; stream++) begin
      state = 64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'(stream + 1) * 64'hbf58_476d_1ce4_e5b9;
      random_state[stream] = (state == 0) ? 64'h1 : state;
    end
    drawing = STREAM_TEST;
  endfunction

  function automatic logic [31:0] random_bits();
    logic [63:0] state;
    state = random_state[drawing];
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    random_state[drawing] = state;
    return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // like $urandom_range: the bounds in either order
  function automatic int unsigned random_range(int unsigned first, int unsigned second = 0);
    int unsigned low;
    int unsigned high;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    return low + random_bits() % (high - low + 1);
  endfunction

  baltrum_reference model;

  string test_name;
  int failures;
  longint edge_count;
  longint axi_edge_count;
  bit checking;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("ERROR %0d ns %s edge %0d: %s", $time, test_name, edge_count, message);
    end
  endfunction

  // host side state
  offer_t offers [PORTS][$];
  offer_t driven [PORTS];
  bit driving [PORTS];
  bit replace_offers;
  logic [10:0] next_tag [PORTS];
  int rsp_ready_percent [PORTS];
  bit ready_script [PORTS][$];
  bit ready_armed [PORTS];
  bit ready_from_script [PORTS];
  bit ready_next;
  bit skid_logging;
  longint delivery_edges [PORTS][$];
  longint idle_ready_edges [PORTS][$];
  int offered [PORTS];
  int accepted [PORTS];
  longint accept_edges [PORTS][$];
  pending_t pending [int];
  int undispatched [word_address_t][$];
  int host_requests_of [word_address_t];
  int requests_accepted;
  int posted_accepted;
  int responses_delivered;
  longint last_accept_edge;
  bit lane_order_armed;
  bit rsp_was_stalled [PORTS];
  logic [79:0] rsp_stalled_data [PORTS];
  int unchecked_answers;
  int stalls_by_slice [SLICES];
  longint last_dispatch [SLICES][PORTS];
  longint answered_accept_edges [word_address_t][$];

  // link side state
  int credits [SLICES][VAULTS];
  bit tag_busy [SLICES][128];
  int tag_key [SLICES][128];
  int link_outstanding [SLICES];
  int posted_link_requests;
  int link_requests_of [word_address_t];
  logic [127:0] last_link_request_of [word_address_t];
  longint dispatch_count;
  bit stalled [SLICES][VAULTS];
  longint link_edges_of_watched [$];
  word_address_t watched_word;
  longint last_link_edge [SLICES];
  longint last_link_activity;

  // Replay-free workload state. A unit is a request that takes a vault queue
  // place and makes a cube request of its own, which a merge does not.
  bit workload_tracking;
  int unlinked_units [SLICES][VAULTS];
  int live_units [SLICES];
  int live_in_set [SLICES][64];
  int unlinked_of [word_address_t];
  bit live_word [word_address_t];
  word_address_t dispatched [SLICES][$];

  // latency watch for isolated requests
  longint watch_edge [SLICES];
  int latency_max;
  int latency_samples;

  // core reset state
  int core_reset_edges;
  int reset_age;
  int core_reset_cycles;
  bit taken_since_reset;
  bit verbose;
  int axi_reset_edges;
  longint core_release_edge;
  realtime core_release_time;

  // core reset as the AXI4-Lite slave sees it
  int axi_core_edges;
  int axi_core_ready_edges;
  bit axi_core_window;
  bit axi_ready_was_high;
  bit core_ready_known;
  realtime core_ready_time;
  bit axi_cut_of [int];

  function automatic int key_of(int port, logic [10:0] tag);
    return port * 2048 + int'(tag);
  endfunction

  function automatic bit all_links_quiet();
    for (int s = 0; s < SLICES; s++) begin
      if (link_outstanding[s] != 0) begin
        return 0;
      end
      for (int v = 0; v < VAULTS; v++) begin
        if (stalled[s][v] || credits[s][v] != LINK_CREDITS) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void cancel_watches();
    for (int s = 0; s < SLICES; s++) begin
      watch_edge[s] = -1;
    end
  endfunction

  // host request handshakes
  function automatic void take_request(int port);
    offer_t offer;
    pending_t record;
    expectation_t expectation;
    word_address_t word_address;
    int key;
    int slice;
    bit quiet;

    offer = driven[port];
    taken_since_reset = 1;
    word_address = offer.request[103:67];
    if (verbose) begin
      $display("%0d take port %0d slice %0d opcode %0d word %h tag %0d", edge_count, port, slice_of(offer.request[103:64]), offer.request[107:104], offer.request[103:67], offer.request[118:108]);
    end
    slice = slice_of(offer.request[103:64]);
    quiet = (edge_count - last_accept_edge > QUIET_CYCLES) && all_links_quiet() && pending.num() == 0;

    expectation = model.accept(port, edge_count, offer.request);
    accepted[port]++;
    accept_edges[port].push_back(edge_count);
    requests_accepted++;
    if (!expectation.answered) begin
      posted_accepted++;
    end
    host_requests_of[word_address] = host_requests_of.exists(word_address) ? host_requests_of[word_address] + 1 : 1;

    if (expectation.answered) begin
      key = key_of(port, offer.request[118:108]);
      if (pending.exists(key)) begin
        fail($sformatf("bench reused tag %0d on port %0d", offer.request[118:108], port));
      end
      record.port = port;
      record.tag = offer.request[118:108];
      record.address = offer.request[103:64];
      record.opcode = int'(offer.request[107:104]);
      record.operand = offer.request[63:0];
      record.expectation = expectation;
      record.accept_edge = edge_count;
      record.ranged = offer.ranged;
      record.low = offer.low;
      record.high = offer.high;
      record.dispatch = -1;
      record.linked = 0;
      record.link_data = '0;
      record.link_error = 0;
      pending[key] = record;
      undispatched[word_address].push_back(key);
    end

    // a request on a quiet system must reach its link within the limit
    if (edge_count == last_accept_edge) begin
      cancel_watches();
    end else if (quiet) begin
      cancel_watches();
      watch_edge[slice] = edge_count;
    end else begin
      cancel_watches();
    end
    last_accept_edge = edge_count;
  endfunction

  function automatic int host_stalls();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += stalls_by_slice[s];
    end
    return total;
  endfunction

  // The slice releases cube tags in dispatch order, and a returning request
  // reaches its host port only after its release and the completion of its
  // entry, so every word dispatched up to it has a free entry again.
  function automatic void release_through(int slice, word_address_t word);
    int position;
    word_address_t released;
    position = -1;
    foreach (dispatched[slice][i]) begin
      if (dispatched[slice][i] == word) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      if (host_stalls() == 0) begin
        fail($sformatf("workload: word %h answered on slice %0d without a cube request", word, slice));
      end
      return;
    end
    for (int i = 0; i <= position; i++) begin
      released = dispatched[slice].pop_front();
      if (live_units[slice] > 0) begin
        live_units[slice]--;
      end
      if (live_word.exists(released) && live_word[released] && unlinked_of[released] == 0) begin
        live_word[released] = 0;
        live_in_set[slice][released[5:0]]--;
      end
    end
  endfunction

  function automatic void take_response(int port);
    logic [79:0] data;
    int key;
    pending_t record;
    int slice;

    data = host_rsp_data[port];
    key = key_of(port, data[74:64]);
    if (!pending.exists(key)) begin
      fail($sformatf("port %0d response with tag %0d that is not outstanding (data %h)", port, data[74:64], data[63:0]));
      return;
    end
    record = pending[key];
    pending.delete(key);
    responses_delivered++;
    answered_accept_edges[record.address[39:3]].push_back(record.accept_edge);
    slice = slice_of(record.address);
    if (workload_tracking) begin
      release_through(slice, record.address[39:3]);
    end

    if (data[79:77] != 3'b000) begin
      fail($sformatf("port %0d tag %0d response bits [79:77] are %b", port, record.tag, data[79:77]));
    end
    if (data[76] != record.expectation.bad_opcode) begin
      fail($sformatf("port %0d tag %0d opcode %0d bad_opcode %b, expected %b", port, record.tag, record.opcode, data[76], record.expectation.bad_opcode));
    end
    if (!record.linked) begin
      fail($sformatf("port %0d tag %0d answered before its cube response", port, record.tag));
    end else begin
      if (data[75] != record.link_error) begin
        fail($sformatf("port %0d tag %0d error bit %b, cube gave %b", port, record.tag, data[75], record.link_error));
      end
      if (data[63:0] !== record.link_data) begin
        fail($sformatf("port %0d tag %0d data %h differs from the cube response %h", port, record.tag, data[63:0], record.link_data));
      end
    end
    if (record.expectation.determined) begin
      if (data[63:0] !== record.expectation.data) begin
        fail($sformatf("port %0d tag %0d opcode %0d word %h accepted at edge %0d: data %h, expected %h", port, record.tag, record.opcode, record.address[39:3], record.accept_edge, data[63:0], record.expectation.data));
      end
    end else if (record.ranged) begin
      if (data[63:0] < record.low || data[63:0] > record.high) begin
        fail($sformatf("port %0d tag %0d data %h outside the permitted %h to %h", port, record.tag, data[63:0], record.low, record.high));
      end
    end else begin
      unchecked_answers++;
    end

    // responses of one slice leave in dispatch order
    if (record.dispatch >= 0) begin
      if (record.dispatch <= last_dispatch[slice][port]) begin
        fail($sformatf("port %0d tag %0d from slice %0d left out of dispatch order", port, record.tag, slice));
      end
      last_dispatch[slice][port] = record.dispatch;
    end
  endfunction

  // cube link monitor
  function automatic void match_dispatch(int slice, logic [127:0] request, int tag);
    word_address_t word_address;
    int opcode;
    int key;
    bit found;

    word_address = request[103:67];
    opcode = int'(request[107:104]);
    found = 0;
    if (undispatched.exists(word_address)) begin
      foreach (undispatched[word_address][i]) begin
        pending_t record;
        int host_opcode;
        key = undispatched[word_address][i];
        record = pending[key];
        host_opcode = (record.opcode > CAS32) ? READ : record.opcode;
        if (host_opcode != opcode) begin
          continue;
        end
        if (opcode == CAS32 && record.address[2] != request[66]) begin
          continue;
        end
        if (opcode != READ && record.operand != request[63:0]) begin
          fail($sformatf("link %0d opcode %0d operand %h, host sent %h", slice, opcode, request[63:0], record.operand));
        end
        dispatch_count++;
        pending[key].dispatch = dispatch_count;
        tag_key[slice][tag] = key;
        undispatched[word_address].delete(i);
        found = 1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("link %0d opcode %0d for word %h matches no accepted request (edge %0d after the last core reset)", slice, opcode, word_address, reset_age));
    end
  endfunction

  function automatic void watch_link(int slice);
    logic [127:0] request;
    word_address_t word_address;
    int opcode;
    int vault;
    int tag;

    request = link_req_data[slice];
    word_address = request[103:67];
    opcode = int'(request[107:104]);
    vault = int'(request[116:115]);
    tag = int'(request[114:108]);
    last_link_edge[slice] = edge_count;
    last_link_activity = edge_count;
    if (verbose) begin
      $display("%0d link %0d opcode %0d word %h operand %h tag %0d", edge_count, slice, opcode, word_address, request[63:0], tag);
    end
    if (!taken_since_reset && reset_age > 5) begin
      fail($sformatf("link %0d request at edge %0d after the core reset was asserted, before any new request", slice, reset_age));
    end

    if (request[65:64] != 2'b00 || request[127:117] != '0) begin
      fail($sformatf("link %0d request with reserved bits set: %h", slice, request));
    end
    if (opcode > CAS32) begin
      fail($sformatf("link %0d opcode %0d", slice, opcode));
    end
    if (opcode != CAS32 && request[66]) begin
      fail($sformatf("link %0d opcode %0d with address bit 2 set", slice, opcode));
    end
    if (slice_of(request[103:64]) != slice) begin
      fail($sformatf("word %h sent on link %0d, it belongs to slice %0d", word_address, slice, slice_of(request[103:64])));
    end
    if (vault_of(request[103:64]) != vault) begin
      fail($sformatf("word %h sent to vault %0d, it belongs to vault %0d", word_address, vault, vault_of(request[103:64])));
    end
    if (credits[slice][vault] <= 0) begin
      fail($sformatf("link %0d vault %0d request without a credit", slice, vault));
    end
    credits[slice][vault]--;
    if (tag_busy[slice][tag]) begin
      fail($sformatf("link %0d cube tag %0d reused while outstanding", slice, tag));
    end
    tag_busy[slice][tag] = 1;
    tag_key[slice][tag] = -1;
    link_outstanding[slice]++;

    // Once a host port has stalled, the two requests of a pair can reach the
    // slice apart and both make cube requests, so only the stall is reported.
    if (workload_tracking) begin
      if (unlinked_of.exists(word_address) && unlinked_of[word_address] > 0 && unlinked_units[slice][vault] > 0) begin
        unlinked_units[slice][vault]--;
        unlinked_of[word_address]--;
      end else if (host_stalls() == 0) begin
        fail($sformatf("workload: cube request for word %h on link %0d that the generator did not count", word_address, slice));
      end
      dispatched[slice].push_back(word_address);
    end

    link_requests_of[word_address] = link_requests_of.exists(word_address) ? link_requests_of[word_address] + 1 : 1;
    last_link_request_of[word_address] = request;
    if (!host_requests_of.exists(word_address) || link_requests_of[word_address] > host_requests_of[word_address]) begin
      fail($sformatf("link %0d sent more requests for word %h than the hosts did", slice, word_address));
    end
    if (word_address == watched_word) begin
      link_edges_of_watched.push_back(edge_count);
    end
    if (posted(opcode)) begin
      posted_link_requests++;
    end else begin
      match_dispatch(slice, request, tag);
    end

    if (watch_edge[slice] >= 0) begin
      int latency = int'(edge_count - watch_edge[slice]);
      latency_samples++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      watch_edge[slice] = -1;
    end
  endfunction

  function automatic void watch_link_response(int slice);
    logic [79:0] response;
    int tag;
    int key;

    response = link_rsp_data[slice];
    tag = int'(response[70:64]);
    if (!tag_busy[slice][tag]) begin
      fail($sformatf("link %0d response for cube tag %0d that is not outstanding", slice, tag));
      return;
    end
    tag_busy[slice][tag] = 0;
    link_outstanding[slice]--;
    last_link_activity = edge_count;
    key = tag_key[slice][tag];
    if (key >= 0 && pending.exists(key)) begin
      pending[key].linked = 1;
      pending[key].link_data = response[63:0];
      pending[key].link_error = response[71];
    end
  endfunction

  function automatic void clear_link_state();
    for (int s = 0; s < SLICES; s++) begin
      link_outstanding[s] = 0;
      watch_edge[s] = -1;
      for (int v = 0; v < VAULTS; v++) begin
        credits[s][v] = LINK_CREDITS;
      end
      for (int t = 0; t < 128; t++) begin
        tag_busy[s][t] = 0;
        tag_key[s][t] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        last_dispatch[s][p] = 0;
      end
    end
  endfunction

  // core clock monitor and host driver
  always @(negedge rst_n) begin
    reset_age = 0;
    taken_since_reset = 0;
    axi_core_edges = 0;
    axi_core_ready_edges = 0;
    axi_core_window = 1;
    core_ready_known = 0;
  end

  always @(posedge clk) begin
    edge_count++;
    reset_age++;

    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2) begin
        checking = 1;
      end
      // By edge 4 of the core reset the slices' two reset stages are low and their
      // registers are reset, so the design's own assertions hold from here on.
      if (core_reset_edges == 4) begin
        $asserton;
      end
    end

    if (checking && !rst_n) begin
      // In reset nothing may be taken, answered or sent. Edge n is the n-th rising
      // edge after rst_n fell, and an output low from edge n is sampled low at edge n.
      for (int p = 0; p < PORTS; p++) begin
        if (host_req_ready[p] !== 1'b0) begin
          fail($sformatf("host%0d_req_ready is %b in core reset (edge %0d of the reset)", p, host_req_ready[p], core_reset_edges));
        end
        if (core_reset_edges >= 2 && host_rsp_valid[p] !== 1'b0) begin
          fail($sformatf("host%0d_rsp_valid is %b at edge %0d of the core reset", p, host_rsp_valid[p], core_reset_edges));
        end
        if (host_req_valid[p] && host_req_ready[p] === 1'b1) begin
          void'(model.accept(p, edge_count, driven[p].request));
          driving[p] = 0;
        end
        rsp_was_stalled[p] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (core_reset_edges >= 4 && link_req_valid[s] !== 1'b0) begin
          fail($sformatf("link%0d_req_valid is %b at edge %0d of the core reset", s, link_req_valid[s], core_reset_edges));
        end
      end
      pending.delete();
      undispatched.delete();
      clear_link_state();
      last_accept_edge = -1000;
    end else if (checking) begin
      if (core_reset_edges != 0) begin
        core_release_edge = edge_count;
        core_release_time = $realtime;

        // STATUS bit 0 is 1 from edge 7 after the release
        core_ready_time = $realtime + 6 * period_ns;
        core_ready_known = 1;
      end
      core_reset_edges = 0;

      // lane order holds for the armed cycle only
      if (lane_order_armed) begin
        model.declare_lane_ordered(edge_count);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (host_req_valid[p] && host_req_ready[p] === 1'b1) begin
          take_request(p);
          driving[p] = 0;
        end else if (host_req_ready[p] !== 1'b0 && host_req_ready[p] !== 1'b1) begin
          fail($sformatf("host%0d_req_ready is unknown", p));
        end else if (host_req_valid[p]) begin
          stalls_by_slice[slice_of(driven[p].request[103:64])]++;
          if (verbose) begin
            $display("%0d stall port %0d slice %0d credits %p outstanding %0d", edge_count, p, slice_of(driven[p].request[103:64]), credits[slice_of(driven[p].request[103:64])], link_outstanding[slice_of(driven[p].request[103:64])]);
          end
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (host_rsp_valid[p] !== 1'b0 && host_rsp_valid[p] !== 1'b1) begin
          fail($sformatf("host%0d_rsp_valid is unknown", p));
        end
        if (rsp_was_stalled[p] && (host_rsp_valid[p] !== 1'b1 || host_rsp_data[p] !== rsp_stalled_data[p])) begin
          fail($sformatf("host%0d response changed or was withdrawn while ready was low", p));
        end
        rsp_was_stalled[p] = (host_rsp_valid[p] === 1'b1) && !host_rsp_ready[p];
        rsp_stalled_data[p] = host_rsp_data[p];
        if (host_rsp_valid[p] === 1'b1 && host_rsp_ready[p]) begin
          take_response(p);
          if (skid_logging) begin
            delivery_edges[p].push_back(edge_count);
          end
        end else if (skid_logging && ready_from_script[p] && host_rsp_ready[p]) begin
          idle_ready_edges[p].push_back(edge_count);
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        if (link_req_valid[s] === 1'b1) begin
          watch_link(s);
        end else if (link_req_valid[s] !== 1'b0) begin
          fail($sformatf("link%0d_req_valid is unknown", s));
        end
        for (int v = 0; v < VAULTS; v++) begin
          if (link_req_credit[s][v] === 1'b1) begin
            credits[s][v]++;
            if (credits[s][v] > LINK_CREDITS) begin
              fail($sformatf("link %0d vault %0d returned more credits than it holds", s, v));
            end
          end
        end
        if (link_rsp_valid[s] === 1'b1) begin
          watch_link_response(s);
        end
        if (watch_edge[s] >= 0 && edge_count - watch_edge[s] >= LATENCY_LIMIT) begin
          fail($sformatf("isolated request to slice %0d taken at edge %0d is not on the link by edge %0d", s, watch_edge[s], edge_count));
          watch_edge[s] = -1;
        end
      end
    end

    // next offers
    for (int p = 0; p < PORTS; p++) begin
      if (replace_offers) begin
        driving[p] = 0;
      end
      if (!driving[p] && offers[p].size() > 0) begin
        driven[p] = offers[p].pop_front();
        while (pending.exists(key_of(p, next_tag[p]))) begin
          next_tag[p]++;
        end
        driven[p].request[118:108] = next_tag[p];
        next_tag[p]++;
        driving[p] = 1;
      end
      host_req_valid[p] <= driving[p];
      drawing = STREAM_PORTS;
      host_req_data[p] <= driving[p] ? driven[p].request : {random_bits(), random_bits(), random_bits(), random_bits()};
      ready_next = (random_range(99) < rsp_ready_percent[p]);
      drawing = STREAM_TEST;

      // a scripted ready pattern starts at the port's first response
      if (ready_armed[p] && host_rsp_valid[p] === 1'b1) begin
        ready_armed[p] = 0;
      end
      ready_from_script[p] = !ready_armed[p] && ready_script[p].size() > 0;
      if (ready_from_script[p]) begin
        ready_next = ready_script[p].pop_front();
      end
      host_rsp_ready[p] <= ready_next;
    end
    replace_offers = 0;
  end

  // AXI4-Lite master, one transfer at a time
  bit axi_go;
  bit axi_busy;
  bit axi_write_kind;
  bit axi_aw_done;
  bit axi_w_done;
  bit axi_ar_done;
  logic [11:0] axi_address;
  logic [31:0] axi_data;
  logic [3:0] axi_strobe;
  bit request_write_kind;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  int data_delay;
  int data_wait;
  int axi_ready_percent;
  int axi_request_serial;
  int axi_active_serial;
  int axi_done_serial;
  logic [1:0] axi_response_of [int];
  logic [31:0] axi_data_of [int];
  bit axi_dropped_of [int];
  realtime axi_taken_time_of [int];
  int axi_write_answers;
  int axi_read_answers;

  // master input delay
  realtime axi_ready_delay;
  logic delayed_awready;
  logic delayed_wready;
  logic delayed_arready;

  // With a delay set, the master's flops take the ready outputs as they stood
  // that long before each axi_clk edge, as through the port's outside delay.
  initial forever begin
    @(posedge axi_clk);
    if (axi_ready_delay > 0) begin
      #(2.0 * period_ns - axi_ready_delay);
      delayed_awready = s_axi_awready;
      delayed_wready = s_axi_wready;
      delayed_arready = s_axi_arready;
    end
  end

  // ready outputs just after each axi_clk edge, which only axi_rst_n may change before the next
  logic [2:0] ready_after_edge;
  bit axi_reset_since_edge;

  initial forever begin
    @(posedge axi_clk);
    #0.01;
    ready_after_edge = {s_axi_awready, s_axi_wready, s_axi_arready};
    axi_reset_since_edge = !axi_rst_n;
  end

  // The master shares axi_rst_n, so a transfer it holds when the reset is
  // asserted is abandoned there and then, never offered again.
  always @(negedge axi_rst_n) begin
    axi_reset_since_edge = 1;
    if (axi_busy) begin
      axi_dropped_of[axi_active_serial] = 1;
      axi_done_serial = axi_active_serial;
    end
    if (axi_go) begin
      axi_dropped_of[axi_request_serial] = 1;
      axi_done_serial = axi_request_serial;
    end
    axi_go = 0;
    axi_busy = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  always @(posedge axi_clk) begin
    logic awready;
    logic wready;
    logic arready;
    bit ready_high;
    axi_edge_count++;

    // Edges are counted from rst_n falling, and again from core ready rising at
    // clk edge 7 of the release. The slave sees core ready at the third edge
    // after that, so a ready it raises there is sampled at the fourth.
    axi_core_edges++;
    if (rst_n && core_ready_known && $realtime > core_ready_time + period_ns / 4) begin
      axi_core_ready_edges++;
    end
    if (axi_core_ready_edges >= 4) begin
      axi_core_window = 0;
    end
    ready_high = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1;
    if (checking && !axi_reset_since_edge && {s_axi_awready, s_axi_wready, s_axi_arready} !== ready_after_edge) begin
      fail($sformatf("AXI ready changed between axi_clk edges, from %b to %b (AWREADY, WREADY, ARREADY)", ready_after_edge, {s_axi_awready, s_axi_wready, s_axi_arready}));
    end

    awready = (axi_ready_delay > 0) ? delayed_awready : s_axi_awready;
    wready = (axi_ready_delay > 0) ? delayed_wready : s_axi_wready;
    arready = (axi_ready_delay > 0) ? delayed_arready : s_axi_arready;
    if (!axi_rst_n) begin
      axi_reset_edges++;
      if (checking) begin
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
          fail($sformatf("AXI ready high at edge %0d of the AXI reset", axi_reset_edges));
        end
        if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
          fail($sformatf("AXI response valid at edge %0d of the AXI reset", axi_reset_edges));
        end
      end
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      axi_ready_was_high = 0;
    end else begin
      axi_reset_edges = 0;

      // In the core reset a ready sampled at edge n rose at edge n-1, and only
      // edges 0 to 2 may raise one, for a single cycle.
      if (checking && axi_core_window && ready_high) begin
        if (axi_core_edges > 3 && axi_core_ready_edges == 0) begin
          fail($sformatf("AXI ready rose at axi_clk edge %0d after rst_n fell", axi_core_edges - 1));
        end else if (axi_core_edges > 3) begin
          fail($sformatf("AXI ready rose at axi_clk edge %0d after core ready rose, before the slave sees it", axi_core_ready_edges - 1));
        end else if (axi_ready_was_high) begin
          fail($sformatf("AXI ready still high at axi_clk edge %0d after rst_n fell", axi_core_edges));
        end
      end else if (checking && ready_high && axi_ready_was_high) begin
        fail("AXI ready high at two edges in a row");
      end
      axi_ready_was_high = ready_high;

      // A response not on the pins by edge 1 after rst_n fell must be SLVERR.
      if (axi_core_window && axi_core_edges == 2 && axi_busy && axi_taken_time_of.exists(axi_active_serial)
          && (axi_write_kind ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) begin
        axi_cut_of[axi_active_serial] = 1;
      end

      // responses
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        axi_write_answers++;
        if (axi_busy && axi_write_kind && axi_aw_done && axi_w_done) begin
          axi_response_of[axi_active_serial] = s_axi_bresp;
          if (checking && axi_cut_of.exists(axi_active_serial) && s_axi_bresp != SLVERR) begin
            fail($sformatf("write cut by the core reset answered %0d", s_axi_bresp));
          end
          axi_busy = 0;
          axi_done_serial = axi_active_serial;
        end else if (checking) begin
          fail("write response with no write outstanding");
        end
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        axi_read_answers++;
        if (axi_busy && !axi_write_kind && axi_ar_done) begin
          axi_response_of[axi_active_serial] = s_axi_rresp;
          axi_data_of[axi_active_serial] = s_axi_rdata;
          if (checking && axi_cut_of.exists(axi_active_serial) && (s_axi_rresp != SLVERR || s_axi_rdata !== 32'h0)) begin
            fail($sformatf("read cut by the core reset answered %0d with data %h", s_axi_rresp, s_axi_rdata));
          end
          axi_busy = 0;
          axi_done_serial = axi_active_serial;
        end else if (checking) begin
          fail("read response with no read outstanding");
        end
      end

      if (checking && s_axi_awready === 1'b1 && !s_axi_wvalid) begin
        fail("AWREADY high without WVALID");
      end

      // no transfer in the core reset but at edges 1 to 3
      if (checking && axi_core_window && axi_core_edges > 3
          && ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_arvalid && s_axi_arready === 1'b1))) begin
        fail($sformatf("AXI transfer taken at axi_clk edge %0d after rst_n fell, before the slave sees core ready", axi_core_edges));
      end

      // address and data handshakes
      if (s_axi_awvalid && awready === 1'b1) begin
        axi_aw_done = 1;
      end
      if (s_axi_wvalid && wready === 1'b1) begin
        axi_w_done = 1;
      end
      if (s_axi_arvalid && arready === 1'b1) begin
        axi_ar_done = 1;
      end
      if (axi_busy && !axi_taken_time_of.exists(axi_active_serial) && (axi_write_kind ? (axi_aw_done && axi_w_done) : axi_ar_done)) begin
        axi_taken_time_of[axi_active_serial] = $realtime;
        if (axi_core_window) begin
          axi_cut_of[axi_active_serial] = 1;
        end
      end

      if (!axi_busy && axi_go) begin
        axi_go = 0;
        axi_busy = 1;
        axi_active_serial = axi_request_serial;
        axi_write_kind = request_write_kind;
        axi_address = request_address;
        axi_data = request_data;
        axi_strobe = request_strobe;
        axi_aw_done = 0;
        axi_w_done = 0;
        axi_ar_done = 0;
        data_wait = data_delay;
      end else if (data_wait > 0) begin
        data_wait--;
      end
      s_axi_awvalid <= axi_busy && axi_write_kind && !axi_aw_done;
      s_axi_wvalid <= axi_busy && axi_write_kind && !axi_w_done && data_wait == 0;
      s_axi_arvalid <= axi_busy && !axi_write_kind && !axi_ar_done;
      s_axi_awaddr <= axi_address;
      s_axi_araddr <= axi_address;
      s_axi_wdata <= axi_data;
      s_axi_wstrb <= axi_strobe;
      drawing = STREAM_AXI;
      s_axi_bready <= (random_range(99) < axi_ready_percent);
      s_axi_rready <= (random_range(99) < axi_ready_percent);
      drawing = STREAM_TEST;
    end
  end

  // waits until the previous transfer is answered or dropped
  task automatic axi_start(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output int serial);
    int waited;
    waited = 0;
    @(negedge axi_clk);
    while ((axi_go || axi_busy) && waited < 1000) begin
      @(negedge axi_clk);
      waited++;
    end
    if (axi_go || axi_busy) begin
      fail($sformatf("AXI transfer to %h not answered", axi_address));
      axi_dropped_of[axi_active_serial] = 1;
      axi_done_serial = axi_active_serial;
      axi_busy = 0;
      axi_go = 0;
    end
    request_write_kind = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    axi_request_serial++;
    serial = axi_request_serial;
    axi_go = 1;
  endtask

  function automatic bit axi_finished(int serial);
    return axi_done_serial >= serial;
  endfunction

  function automatic bit axi_taken(int serial);
    return axi_taken_time_of.exists(serial);
  endfunction

  task automatic axi_finish(int serial, output logic [1:0] response, output logic [31:0] data, output bit dropped);
    int waited;
    waited = 0;
    while (axi_done_serial < serial && waited < 1000) begin
      @(negedge axi_clk);
      waited++;
    end
    if (axi_done_serial < serial) begin
      fail($sformatf("AXI transfer to %h not answered", request_address));
      axi_go = 0;
      axi_busy = 0;
      axi_dropped_of[serial] = 1;
      axi_done_serial = serial;
    end
    dropped = axi_dropped_of.exists(serial);
    response = axi_response_of.exists(serial) ? axi_response_of[serial] : 2'bxx;
    data = axi_data_of.exists(serial) ? axi_data_of[serial] : 'x;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    logic [31:0] ignored;
    int serial;
    bit dropped;
    axi_start(1, address, data, strobe, serial);
    axi_finish(serial, response, ignored, dropped);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int serial;
    bit dropped;
    axi_start(0, address, '0, '0, serial);
    axi_finish(serial, response, data, dropped);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response || data !== expected) begin
      fail($sformatf("AXI read of %h gave %h response %0d, expected %h response %0d", address, data, response, expected, expected_response));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected_response) begin
      fail($sformatf("AXI write of %h to %h gave response %0d, expected %0d", data, address, response, expected_response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("AXI read of %h gave response %0d", address, response));
    end
  endtask

  // cube link model knobs
`define LINK_KNOB(index, statement) index: begin link[index].cube.statement; end
`define FOR_EVERY_LINK(statement) \
    case (slice) \
      `LINK_KNOB(0, statement) \
      `LINK_KNOB(1, statement) \
      `LINK_KNOB(2, statement) \
      `LINK_KNOB(3, statement) \
      `LINK_KNOB(4, statement) \
      `LINK_KNOB(5, statement) \
      `LINK_KNOB(6, statement) \
      `LINK_KNOB(7, statement) \
      default: ; \
    endcase

  task automatic set_latency(int slice, int minimum, int maximum);
    `FOR_EVERY_LINK(min_latency = minimum)
    `FOR_EVERY_LINK(max_latency = maximum)
  endtask

  task automatic set_all_latencies(int minimum, int maximum);
    for (int slice = 0; slice < SLICES; slice++) begin
      set_latency(slice, minimum, maximum);
    end
  endtask

  task automatic set_stall(int slice, int vault, bit stall);
    stalled[slice][vault] = stall;
    `FOR_EVERY_LINK(vault_stall[vault] = stall)
  endtask

  task automatic inject_error(int slice);
    `FOR_EVERY_LINK(error_next = 1'b1)
  endtask

  // cube memories against the model
  int words_checked;

`define CHECK_CUBE(index) \
    foreach (link[index].cube.memory[word_address]) begin \
      words_checked++; \
      if (slice_of({word_address, 3'b000}) != index) begin \
        fail($sformatf("cube of link %0d holds word %h of slice %0d", index, word_address, slice_of({word_address, 3'b000}))); \
      end else if (model.known(word_address) && link[index].cube.memory[word_address] !== model.word(word_address)) begin \
        fail($sformatf("word %h at the cube is %h, expected %h", word_address, link[index].cube.memory[word_address], model.word(word_address))); \
      end \
    end

`define CUBE_WORD(index) \
    index: value = link[index].cube.memory.exists(word_address) ? link[index].cube.memory[word_address] : initial_word(word_address);

  function automatic logic [63:0] cube_word(word_address_t word_address);
    logic [63:0] value;
    case (slice_of({word_address, 3'b000}))
      `CUBE_WORD(0)
      `CUBE_WORD(1)
      `CUBE_WORD(2)
      `CUBE_WORD(3)
      `CUBE_WORD(4)
      `CUBE_WORD(5)
      `CUBE_WORD(6)
      `CUBE_WORD(7)
      default: value = 'x;
    endcase
    return value;
  endfunction

  task automatic check_memory();
    int unknown;
    words_checked = 0;
    unknown = 0;
    `CHECK_CUBE(0)
    `CHECK_CUBE(1)
    `CHECK_CUBE(2)
    `CHECK_CUBE(3)
    `CHECK_CUBE(4)
    `CHECK_CUBE(5)
    `CHECK_CUBE(6)
    `CHECK_CUBE(7)
    foreach (model.memory[word_address]) begin
      if (!model.known(word_address)) begin
        unknown++;
      end else if (cube_word(word_address) !== model.memory[word_address]) begin
        fail($sformatf("word %h at the cube is %h, the model holds %h", word_address, cube_word(word_address), model.memory[word_address]));
      end
    end
    if (unknown != 0) begin
      fail($sformatf("%0d words ended with an order-free value", unknown));
    end
    $display("memory: %0d cube words and %0d model words compared", words_checked, model.memory.num());
  endtask

  // stimulus, all on the falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [127:0] make_request(logic [39:0] address, int opcode, logic [63:0] operand);
    logic [127:0] request;
    request = '0;
    request[63:0] = operand;
    request[103:64] = address;
    request[107:104] = opcode[3:0];
    request[127:119] = 9'(random_bits());
    return request;
  endfunction

  function automatic void send(int port, logic [39:0] address, int opcode, logic [63:0] operand);
    offer_t offer;
    offer.request = make_request(address, opcode, operand);
    offer.ranged = 0;
    offer.low = '0;
    offer.high = '0;
    offers[port].push_back(offer);
    offered[port]++;
  endfunction

  function automatic void send_ranged(int port, logic [39:0] address, logic [63:0] low, logic [63:0] high);
    offer_t offer;
    offer.request = make_request(address, READ, '0);
    offer.ranged = 1;
    offer.low = low;
    offer.high = high;
    offers[port].push_back(offer);
    offered[port]++;
  endfunction

  task automatic wait_taken(int port, int limit = 2000);
    int waited;
    waited = 0;
    while (accepted[port] < offered[port] && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (accepted[port] < offered[port]) begin
      fail($sformatf("port %0d: %0d requests not taken", port, offered[port] - accepted[port]));
    end
  endtask

  // bits [17:13] steer the hash to the slice and vault
  int fresh_count;

  function automatic logic [39:0] place(int slice, int vault, int set, int owner);
    logic [39:0] address;
    logic [4:0] target;
    address = '0;
    address[8:3] = (set < 0) ? 6'(random_bits()) : 6'(set);
    address[12:9] = 4'(fresh_count);
    address[37:18] = 20'(fresh_count >> 4);
    address[39:38] = 2'(owner);
    fresh_count++;
    target = {3'(slice), (vault < 0) ? 2'(random_bits()) : 2'(vault)};
    address[17:13] = destination(address) ^ target;
    return address;
  endfunction

  function automatic logic [39:0] random_address(int owner);
    logic [39:0] address;
    address = {random_bits(), random_bits()};
    address[39:38] = 2'(owner);
    return address;
  endfunction

  function automatic logic [63:0] pick_operand(int opcode, logic [39:0] address);
    logic [63:0] operand;
    logic [63:0] current;
    operand = {random_bits(), random_bits()};
    case (opcode)
      AND: operand = ~(64'h1 << random_range(63)) & ~(64'h1 << random_range(63));
      OR: operand = 64'h1 << random_range(63);
      ADD: operand = (operand >> random_range(40));
      CAS32: begin
        if (random_range(1) == 1) begin
          current = model.word(address[39:3]);
          operand[31:0] = address[2] ? current[63:32] : current[31:0];
        end
      end
      default: ;
    endcase
    return operand;
  endfunction

  function automatic int mixed_opcode();
    int roll;
    roll = random_range(99);
    if (roll < 22) return READ;
    if (roll < 32) return SWAP;
    if (roll < 42) return CAS32;
    if (roll < 46) return 9 + random_range(6);
    return ADD + random_range(5);
  endfunction

  function automatic void send_mixed(int port, logic [39:0] address);
    int opcode;
    opcode = mixed_opcode();
    address[2:0] = 3'(random_bits());
    send(port, address, opcode, pick_operand(opcode, address));
  endfunction

  function automatic bit host_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (offers[p].size() != 0 || driving[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int links_outstanding();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += link_outstanding[s];
    end
    return total;
  endfunction

  // wait until every request has completed
  task automatic drain(bit settle = 1, int limit = 6000);
    int waited;
    int saved [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      saved[p] = rsp_ready_percent[p];
      rsp_ready_percent[p] = 100;
    end
    waited = 0;
    while (waited < limit) begin
      if (host_idle() && pending.num() == 0 && links_outstanding() == 0 && edge_count - last_accept_edge > QUIET_CYCLES && edge_count - last_link_activity > QUIET_CYCLES) begin
        break;
      end
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: %0d responses and %0d cube requests outstanding", pending.num(), links_outstanding()));
      begin
        logic [31:0] status;
        read_register(STATUS, status);
        $display("  STATUS %h", status);
      end
      foreach (pending[key]) begin
        $display("  outstanding port %0d tag %0d opcode %0d word %h taken at edge %0d dispatched %0d answered by cube %0d", pending[key].port, pending[key].tag, pending[key].opcode, pending[key].address[39:3], pending[key].accept_edge, pending[key].dispatch, pending[key].linked);
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      rsp_ready_percent[p] = saved[p];
    end
    if (settle) begin
      model.settle();
      undispatched.delete();
    end
  endtask

  // event counters against the bench's counts
  task automatic check_counters();
    logic [31:0] value;
    cycles(4);
    read_register(REQUEST_COUNT, value);
    if (value != 32'(requests_accepted)) begin
      fail($sformatf("REQUEST_COUNT %0d, bench counted %0d", value, requests_accepted));
    end
    read_register(RESPONSE_COUNT, value);
    if (value != 32'(responses_delivered)) begin
      fail($sformatf("RESPONSE_COUNT %0d, bench counted %0d", value, responses_delivered));
    end
    read_register(MERGE_COUNT, value);
    if (value != 32'(posted_accepted - posted_link_requests)) begin
      fail($sformatf("MERGE_COUNT %0d, bench counted %0d posted requests and %0d posted cube requests", value, posted_accepted, posted_link_requests));
    end
  endtask

  task automatic wait_credits_gone(int slice, int vault);
    int waited;
    waited = 0;
    while (credits[slice][vault] != 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (credits[slice][vault] != 0) begin
      fail($sformatf("link %0d vault %0d still holds %0d credits", slice, vault, credits[slice][vault]));
    end
  endtask

  // hold a vault without credits so that its entries stay undispatched
  task automatic hold_vault(int port, int slice, int vault);
    set_stall(slice, vault, 1);
    for (int i = 0; i < LINK_CREDITS; i++) begin
      send(port, place(slice, vault, -1, port), READ, '0);
    end
    wait_taken(port);
    wait_credits_gone(slice, vault);
  endtask

  // background traffic
  typedef enum int {
    QUIET,
    WORKLOAD,
    MIXED,
    RANDOM,
    HOTSPOT
  } traffic_t;

  traffic_t traffic;
  int traffic_percent;
  int hot_slice;
  logic [39:0] owned_pool [PORTS][SLICES][$];
  logic [39:0] shared_pool [SLICES][$];
  int shared_opcode [word_address_t];
  logic [39:0] recent [PORTS][$];

  task automatic build_pools(int owned_words, int shared_words);
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        owned_pool[p][s].delete();
        for (int i = 0; i < owned_words; i++) begin
          owned_pool[p][s].push_back(place(s, -1, -1, p));
        end
      end
      shared_pool[s].delete();
      for (int i = 0; i < shared_words; i++) begin
        logic [39:0] address;
        address = place(s, -1, -1, 0);
        shared_pool[s].push_back(address);
        shared_opcode[address[39:3]] = ADD + (i % 6);
      end
    end
  endtask

  int backlog [SLICES];
  int workload_backlog;
  int workload_hot;
  int workload_backlog_seen;
  bit workload_stuck;

  // One cycle of traffic with address reuse: at most two of the four requests
  // go to one slice, and a slice runs at most two requests ahead of one a cycle.
  // Its reuse sends requests to the replay queue, so it may stall.
  function automatic void mixed_cycle();
    int load [SLICES];
    int slice;
    logic [39:0] address;
    for (int s = 0; s < SLICES; s++) begin
      load[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      do begin
        slice = random_range(SLICES - 1);
      end while (load[slice] >= 2 || backlog[slice] + load[slice] > 2);
      load[slice]++;
      if (random_range(99) < 35) begin
        int opcode;
        address = shared_pool[slice][random_range(shared_pool[slice].size() - 1)];
        opcode = shared_opcode[address[39:3]];
        address[2:0] = 3'(random_bits());
        send(p, address, opcode, pick_operand(opcode, address));
      end else begin
        send_mixed(p, owned_pool[p][slice][random_range(owned_pool[p][slice].size() - 1)]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      backlog[s] = (backlog[s] + load[s] > 1) ? backlog[s] + load[s] - 1 : 0;
      if (backlog[s] > workload_backlog_seen) begin
        workload_backlog_seen = backlog[s];
      end
    end
  endfunction

  // The sustained workload keeps every slice within the admissible traffic of
  // the specification, section Admissible traffic. No request may go to the
  // replay queue, so that the slice issues one ingress request in every cycle,
  // and a slice runs at most workload_backlog requests ahead of that rate.
  function automatic void clear_workload_state();
    unlinked_of.delete();
    live_word.delete();
    for (int s = 0; s < SLICES; s++) begin
      backlog[s] = 0;
      live_units[s] = 0;
      dispatched[s].delete();
      for (int v = 0; v < VAULTS; v++) begin
        unlinked_units[s][v] = 0;
      end
      for (int set = 0; set < 64; set++) begin
        live_in_set[s][set] = 0;
      end
    end
    workload_backlog_seen = 0;
    workload_stuck = 0;
  endfunction

  // a vault queue place and a cube tag for one more unit
  function automatic bit unit_room(logic [39:0] address);
    return unlinked_units[slice_of(address)][vault_of(address)] < VAULT_DEPTH && live_units[slice_of(address)] < CUBE_TAGS;
  endfunction

  function automatic void count_unit(logic [39:0] address);
    word_address_t word;
    word = address[39:3];
    unlinked_units[slice_of(address)][vault_of(address)]++;
    live_units[slice_of(address)]++;
    unlinked_of[word] = unlinked_of.exists(word) ? unlinked_of[word] + 1 : 1;
  endfunction

  // An owned word is used again only once its entry is free, and never as a
  // fifth live word of its set.
  function automatic bit owned_free(logic [39:0] address);
    word_address_t word;
    word = address[39:3];
    if (live_word.exists(word) && live_word[word]) begin
      return 0;
    end
    return live_in_set[slice_of(address)][address[8:3]] < WAYS && unit_room(address);
  endfunction

  // A shared word takes a posted atomic once its last cube request has left,
  // when its entry is closed without a successor or already free. It then forms
  // the successor or a new entry, and neither needs an operand read.
  function automatic bit shared_free(logic [39:0] address);
    word_address_t word;
    word = address[39:3];
    return (!unlinked_of.exists(word) || unlinked_of[word] == 0) && unit_room(address);
  endfunction

  function automatic bit pick_owned(int port, int slice, output logic [39:0] address);
    int size;
    int start;
    size = owned_pool[port][slice].size();
    start = random_range(size - 1);
    for (int i = 0; i < size; i++) begin
      address = owned_pool[port][slice][(start + i) % size];
      if (owned_free(address)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit pick_shared(int slice, output logic [39:0] address);
    int size;
    int start;
    size = shared_pool[slice].size();
    start = random_range(size - 1);
    for (int i = 0; i < size; i++) begin
      address = shared_pool[slice][(start + i) % size];
      if (shared_free(address)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void send_shared(int port, logic [39:0] address);
    int opcode;
    opcode = shared_opcode[address[39:3]];
    address[2:0] = 3'(random_bits());
    send(port, address, opcode, pick_operand(opcode, address));
  endfunction

  // A second posted atomic to the word of a shared request on a lower port of
  // the same cycle is issued right behind it and merges from the forwarding
  // register, so it needs no operand read and can never be bounced.
  function automatic bit workload_request(int port, int slice, inout bit paired, inout logic [39:0] partner);
    logic [39:0] address;
    if (paired && random_range(99) < 60) begin
      send_shared(port, partner);
      paired = 0;
      return 1;
    end
    paired = 0;
    if (random_range(99) < 30 && pick_shared(slice, address)) begin
      count_unit(address);
      send_shared(port, address);
      paired = 1;
      partner = address;
      return 1;
    end
    if (pick_owned(port, slice, address)) begin
      count_unit(address);
      live_word[address[39:3]] = 1;
      live_in_set[slice][address[8:3]]++;
      send_mixed(port, address);
      return 1;
    end
    if (pick_shared(slice, address)) begin
      count_unit(address);
      send_shared(port, address);
      paired = 1;
      partner = address;
      return 1;
    end
    return 0;
  endfunction

  function automatic void workload_cycle();
    int load [SLICES];
    bit paired [SLICES];
    logic [39:0] partner [SLICES];
    int choices [$];
    int pick;
    int slice;
    bit placed;
    for (int s = 0; s < SLICES; s++) begin
      load[s] = 0;
      paired[s] = 0;
      partner[s] = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      choices.delete();
      for (int s = 0; s < SLICES; s++) begin
        if (load[s] < 2 && backlog[s] + load[s] <= workload_backlog) begin
          choices.push_back(s);
        end
      end
      placed = 0;
      slice = 0;
      while (!placed && choices.size() > 0) begin
        pick = random_range(choices.size() - 1);
        foreach (choices[i]) begin
          if (choices[i] == workload_hot) begin
            pick = i;
          end
        end
        slice = choices[pick];
        placed = workload_request(p, slice, paired[slice], partner[slice]);
        if (!placed) begin
          choices.delete(pick);
        end
      end
      if (!placed) begin
        fail($sformatf("workload: no admissible request for port %0d", p));
        workload_stuck = 1;
        return;
      end
      load[slice]++;
    end
    for (int s = 0; s < SLICES; s++) begin
      backlog[s] = (backlog[s] + load[s] > 1) ? backlog[s] + load[s] - 1 : 0;
      if (backlog[s] > workload_backlog_seen) begin
        workload_backlog_seen = backlog[s];
      end
    end
  endfunction

  function automatic void random_request(int port);
    logic [39:0] address;
    if (recent[port].size() > 0 && random_range(99) < 20) begin
      address = recent[port][random_range(recent[port].size() - 1)];
    end else begin
      address = random_address(port);
      recent[port].push_back(address);
      if (recent[port].size() > 32) begin
        void'(recent[port].pop_front());
      end
    end
    send_mixed(port, address);
  endfunction

  function automatic void hotspot_request(int port);
    if (random_range(99) < 50) begin
      send_mixed(port, owned_pool[port][hot_slice][random_range(owned_pool[port][hot_slice].size() - 1)]);
    end else begin
      random_request(port);
    end
  endfunction

  initial begin
    traffic = QUIET;
    forever begin
      @(negedge clk);
      drawing = STREAM_TRAFFIC;
      case (traffic)
        WORKLOAD: begin
          while (offers[0].size() < 3 && !workload_stuck) begin
            workload_cycle();
          end
        end
        MIXED: begin
          while (offers[0].size() < 3) begin
            mixed_cycle();
          end
        end
        RANDOM, HOTSPOT: begin
          for (int p = 0; p < PORTS; p++) begin
            if (offers[p].size() < 2 && random_range(99) < traffic_percent) begin
              if (traffic == RANDOM) begin
                random_request(p);
              end else begin
                hotspot_request(p);
              end
            end
          end
        end
        default: ;
      endcase
      drawing = STREAM_TEST;
    end
  end

  task automatic stop_traffic();
    traffic = QUIET;
    cycles(1);
  endtask

  function automatic void flush_offers();
    for (int p = 0; p < PORTS; p++) begin
      offers[p].delete();
      offered[p] = accepted[p];
    end
  endfunction

  function automatic void require_exact();
    if (unchecked_answers != 0) begin
      fail($sformatf("%0d answers had an order-free value the bench could not check", unchecked_answers));
    end
    if (model.order_free_updates != 0) begin
      fail($sformatf("%0d updates met on a word in an order-free way", model.order_free_updates));
    end
  endfunction

  function automatic string rate(longint count, longint span);
    return $sformatf("%0.2f", real'(count) / real'(span));
  endfunction

  task automatic wait_ready(int limit = 400);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (host_req_ready[0] === 1'b1 && host_req_ready[1] === 1'b1 && host_req_ready[2] === 1'b1 && host_req_ready[3] === 1'b1) begin
        break;
      end
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail("host ready did not rise after reset");
    end
  endtask

  // sustained workload
  task automatic run_workload();
    int latency_low;
    int latency_high;
    longint start_edge;
    int start_count;
    longint window;
    int taken;

    // link latency kept within the credit return the vaults need at full rate
    latency_low = 4;
    latency_high = 12;
    void'($value$plusargs("latency_low=%d", latency_low));
    void'($value$plusargs("latency_high=%d", latency_high));
    set_all_latencies(latency_low, latency_high);

    // Five requests ahead of the issue rate is the most the ingress credits
    // take. A hot slice is offered as much as that allows in every cycle.
    workload_backlog = 5;
    workload_hot = -1;
    void'($value$plusargs("workload_backlog=%d", workload_backlog));
    void'($value$plusargs("workload_hot=%d", workload_hot));
    build_pools(64, 4);
    clear_workload_state();
    for (int s = 0; s < SLICES; s++) begin
      foreach (shared_pool[s][i]) begin
        live_in_set[s][shared_pool[s][i][8:3]]++;
      end
    end
    // The mixed traffic keeps the slices within two requests ahead, but it
    // reuses words in flight and merges with operand reads, so it has replays.
    if ($test$plusargs("workload_mixed")) begin
      workload_backlog = 2;
      traffic = MIXED;
    end else begin
      workload_tracking = 1;
      traffic = WORKLOAD;
    end
    cycles(300);
    start_edge = edge_count;
    start_count = requests_accepted;
    $display("FIGURE workload_start_ns %0d", $time);
    cycles(5000);
    window = edge_count - start_edge;
    taken = requests_accepted - start_count;
    $display("FIGURE workload_end_ns %0d", $time);
    // Four per cycle holds to two decimals, so a figure that rounds below 4.00 fails.
    $display("FIGURE requests_per_cycle %0.3f", real'(taken) / real'(window));
    $display("FIGURE cycles %0d", window);
    $display("workload: %0d requests in %0d cycles, largest slice backlog %0d of %0d allowed", taken, window, workload_backlog_seen, workload_backlog);
    if (real'(taken) / real'(window) < 3.995) begin
      $display("stalled host cycles by slice: %p", stalls_by_slice);
      fail($sformatf("workload took %0d requests in %0d cycles, the specification requires four per cycle", taken, window));
    end
    stop_traffic();
    flush_offers();
    drain();
    workload_tracking = 0;
    require_exact();
    check_memory();
    check_counters();
  endtask

  // uniformly hashed addresses
  task automatic run_random();
    longint start_edge;
    int start_count;

    set_all_latencies(8, 24);
    traffic = RANDOM;
    traffic_percent = 100;
    cycles(200);
    start_edge = edge_count;
    start_count = requests_accepted;
    cycles(4000);
    $display("FIGURE random_requests_per_cycle %s", rate(requests_accepted - start_count, edge_count - start_edge));
    stop_traffic();
    flush_offers();
    drain();
    require_exact();
    check_memory();
    check_counters();
  endtask

  // back-to-back stream from one port
  task automatic stream(int port, logic [39:0] address, int opcode, int count, bit unit_operand, output longint first, output longint last);
    int base;
    base = accept_edges[port].size();
    for (int i = 0; i < count; i++) begin
      send(port, address, opcode, unit_operand ? 64'd1 : pick_operand(opcode, address));
    end
    wait_taken(port);
    first = accept_edges[port][base];
    last = accept_edges[port][base + count - 1];
    if (last - first != count - 1) begin
      fail($sformatf("stream of %0d to word %h took %0d cycles", count, address[39:3], last - first + 1));
    end
  endtask

  function automatic int requests_to(logic [39:0] address);
    return link_requests_of.exists(address[39:3]) ? link_requests_of[address[39:3]] : 0;
  endfunction

  // every way of one set in one slice, held, parked behind and dispatched
  task automatic fill_set(int slice, int round);
    int port;
    int vault;
    int set;
    int opcodes [5];
    int other_opcodes [4];
    logic [39:0] ways [5];
    logic [39:0] others [4];
    logic [39:0] successors [4];

    port = slice % PORTS;
    vault = (slice + round) % VAULTS;
    set = random_range(63);
    for (int i = 0; i < 5; i++) begin
      opcodes[i] = ADD + (i + slice + round) % 6;
      ways[i] = place(slice, vault, set, port);
    end
    for (int i = 0; i < 4; i++) begin
      other_opcodes[i] = ADD + (i + 3 * round) % 6;
      others[i] = place(slice, vault, (set + 32) % 64, port);
      successors[i] = place(slice, -1, (set + 16) % 64, port);
    end
    set_latency(slice, 2, 10);

    // use up the vault's credits outside the two sets
    set_stall(slice, vault, 1);
    for (int i = 0; i < LINK_CREDITS; i++) begin
      send(port, place(slice, vault, (set + 40 + i) % 64, port), READ, '0);
    end
    wait_taken(port);
    wait_credits_gone(slice, vault);

    // The class an allocation writes is read back from the table, past the bypass.
    for (int i = 0; i < 4; i++) begin
      send(port, ways[i], opcodes[i], pick_operand(opcodes[i], ways[i]));
      send(port, others[i], other_opcodes[i], pick_operand(other_opcodes[i], others[i]));
    end
    wait_taken(port);
    cycles(4);

    // Each word comes back two requests after itself and again twelve later, so
    // the merges take the operand from the forwarding registers and from both
    // operand srams, and the tag word of the set from the decision two back.
    // Both sets stay on the stalled vault, so no dispatch read bounces a merge.
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        send(port, ways[i], opcodes[i], pick_operand(opcodes[i], ways[i]));
        send(port, others[i], other_opcodes[i], pick_operand(other_opcodes[i], others[i]));
        send(port, ways[i], opcodes[i], pick_operand(opcodes[i], ways[i]));
      end
    end

    // a fifth word is parked, and the four held entries keep their class
    send(port, ways[4], opcodes[4], pick_operand(opcodes[4], ways[4]));
    wait_taken(port);
    cycles(4);
    for (int i = 0; i < 4; i++) begin
      send(port, ways[i], opcodes[i], pick_operand(opcodes[i], ways[i]));
    end
    wait_taken(port);
    cycles(20);
    set_stall(slice, vault, 0);
    drain();
    for (int i = 0; i < 5; i++) begin
      if (requests_to(ways[i]) != 1) begin
        fail($sformatf("slice %0d set %0d: held word %0d went out as %0d cube requests", slice, set, i, requests_to(ways[i])));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (requests_to(others[i]) != 1) begin
        fail($sformatf("slice %0d set %0d: held word %0d went out as %0d cube requests", slice, (set + 32) % 64, i, requests_to(others[i])));
      end
    end

    // Successors in every way: the second add finds its entry dispatched, and the
    // third finds it dispatched again after the reopen.
    set_latency(slice, 40, 40);
    for (int i = 0; i < 4; i++) begin
      send(port, successors[i], ADD, pick_operand(ADD, successors[i]));
    end
    cycles(20);
    for (int i = 0; i < 4; i++) begin
      send(port, successors[i], ADD, pick_operand(ADD, successors[i]));
    end
    cycles(65);
    for (int i = 0; i < 4; i++) begin
      send(port, successors[i], ADD, pick_operand(ADD, successors[i]));
    end
    drain();
    for (int i = 0; i < 4; i++) begin
      if (requests_to(successors[i]) != 3) begin
        fail($sformatf("slice %0d set %0d: successor word %0d went out as %0d cube requests", slice, (set + 16) % 64, i, requests_to(successors[i])));
      end
    end
    set_latency(slice, 4, 12);
  endtask

  // Successors in every entry of one slice, eight sets at a time with one vault
  // per way so that every entry gets a link credit at once.
  task automatic successor_sweep(int slice);
    int port;
    logic [39:0] words [32];

    port = slice % PORTS;
    set_latency(slice, 80, 80);
    for (int group = 0; group < 8; group++) begin
      for (int i = 0; i < 32; i++) begin
        words[i] = place(slice, i % 4, group * 8 + i / 4, port);
      end
      // The second pass sends each word twice while its first request is out,
      // so every entry forms a successor and merges into it. The third finds
      // the reopened entry dispatched and forms a successor again.
      for (int i = 0; i < 32; i++) begin
        send(port, words[i], ADD, pick_operand(ADD, words[i]));
      end
      cycles(40);
      for (int i = 0; i < 32; i++) begin
        send(port, words[i], ADD, pick_operand(ADD, words[i]));
        send(port, words[i], ADD, pick_operand(ADD, words[i]));
      end
      cycles(80);
      for (int i = 0; i < 32; i++) begin
        send(port, words[i], ADD, pick_operand(ADD, words[i]));
      end
      drain();
      for (int i = 0; i < 32; i++) begin
        if (requests_to(words[i]) != 3) begin
          fail($sformatf("slice %0d set %0d: successor word %0d went out as %0d cube requests", slice, group * 8 + i / 4, i % 4, requests_to(words[i])));
        end
      end
    end
    set_latency(slice, 4, 12);
  endtask

  // Merges into a held entry alternate with allocations in the same way pair,
  // whose dispatch reads take that operand sram, in every slice. A merge two
  // requests behind a merge into its entry takes the operand from the
  // forwarding registers and is never bounced, so the stream is taken at one
  // per cycle. In the second pattern two merges follow three allocations:
  // the first meets the dispatch read of the first allocation and is
  // bounced, and the second must then read the operand sram itself.
  task automatic alternation_sweep(int slice);
    int port;
    int vault;
    int opcode;
    int base;
    logic [39:0] held;
    logic [39:0] fresh;

    port = slice % PORTS;
    vault = slice % VAULTS;
    hold_vault(port, slice, vault);
    held = place(slice, vault, 0, port);
    send(port, held, ADD, pick_operand(ADD, held));
    wait_taken(port);
    cycles(8);
    base = accept_edges[port].size();
    for (int i = 1; i < 64; i++) begin
      opcode = ADD + i % 6;
      fresh = place(slice, (vault + 1 + i % 3) % VAULTS, i, port);
      send(port, held, ADD, pick_operand(ADD, held));
      send(port, fresh, opcode, pick_operand(opcode, fresh));
    end
    wait_taken(port);
    if (accept_edges[port][$] - accept_edges[port][base] != 125) begin
      fail($sformatf("slice %0d: merges into a held entry alternating with allocations took %0d cycles for 126 requests", slice, accept_edges[port][$] - accept_edges[port][base] + 1));
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 3; j++) begin
        opcode = ADD + (i + j) % 6;
        fresh = place(slice, (vault + 1 + j) % VAULTS, 3 * i + j + 1, port);
        send(port, fresh, opcode, pick_operand(opcode, fresh));
      end
      send(port, held, ADD, pick_operand(ADD, held));
      send(port, held, ADD, pick_operand(ADD, held));
    end
    wait_taken(port);

    // Bounced merges settle before the vault runs again. One that replays
    // after the grant becomes a successor, which is sent only after the
    // in-order release of every older cube tag, and that can outlast the
    // quiet period that drain waits for.
    cycles(20);
    set_stall(slice, vault, 0);
    drain();
  endtask

  // Every entry of one slice is taken by a posted opcode other than ADD, after
  // the successor sweep has left ADD in every entry. With every vault of the
  // slice stopped and its link credits spent on the next eight sets, the
  // second request to each word must merge into the held entry, which reads
  // the class that the allocation wrote. Once the vaults run again, a third
  // request finds its entry dispatched and becomes the first successor.
  task automatic class_sweep(int slice);
    int port;
    int opcode;
    logic [39:0] words [32];
    logic [31:0] merges_before;
    logic [31:0] merges_after;

    port = slice % PORTS;
    set_latency(slice, 80, 80);
    for (int group = 0; group < 8; group++) begin
      opcode = MIN + group % 5;
      for (int v = 0; v < VAULTS; v++) begin
        set_stall(slice, v, 1);
      end
      for (int i = 0; i < 32; i++) begin
        send(port, place(slice, i % 4, (group * 8 + 8 + i / 4) % 64, port), READ, '0);
      end
      for (int i = 0; i < 32; i++) begin
        words[i] = place(slice, i % 4, group * 8 + i / 4, port);
      end
      read_register(MERGE_COUNT, merges_before);
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 32; i++) begin
          send(port, words[i], opcode, pick_operand(opcode, words[i]));
        end
      end
      wait_taken(port);
      cycles(20);
      read_register(MERGE_COUNT, merges_after);
      if (merges_after - merges_before != 32) begin
        fail($sformatf("slice %0d group %0d: opcode %0d into 32 held entries gave %0d merges, 32 expected", slice, group, opcode, merges_after - merges_before));
      end
      for (int v = 0; v < VAULTS; v++) begin
        set_stall(slice, v, 0);
      end
      cycles(40);
      for (int i = 0; i < 32; i++) begin
        send(port, words[i], opcode, pick_operand(opcode, words[i]));
      end
      drain();
      for (int i = 0; i < 32; i++) begin
        if (requests_to(words[i]) != 2) begin
          fail($sformatf("slice %0d set %0d word %0d: opcode %0d went out as %0d cube requests, 2 expected", slice, group * 8 + i / 4, i % 4, opcode, requests_to(words[i])));
        end
      end
    end
    set_latency(slice, 4, 12);
  endtask

  task automatic run_merge();
    logic [39:0] address;
    logic [31:0] merges_before;
    logic [31:0] merges_after;
    longint first;
    longint last;
    int merges;
    int requests;
    longint gap;
    int stream_length;
    logic [39:0] held [6];

    set_all_latencies(6, 12);
    stream_length = 200;

    // entry held undispatched for want of a link credit
    hold_vault(0, 7, 2);
    address = place(7, 2, -1, 0);
    read_register(MERGE_COUNT, merges_before);
    stream(0, address, ADD, stream_length, 0, first, last);
    cycles(8);
    read_register(MERGE_COUNT, merges_after);
    merges = merges_after - merges_before;
    $display("FIGURE merges_per_cycle %s", rate(merges, last - first));
    if (merges != stream_length - 1) begin
      fail($sformatf("held stream of %0d gave %0d merges", stream_length, merges));
    end
    if (link_requests_of.exists(address[39:3])) begin
      fail("held entry was sent without a link credit");
    end

    // every posted opcode folds into one cube request while held
    for (int i = 0; i < 6; i++) begin
      held[i] = place(7, 2, -1, 0);
      stream(0, held[i], ADD + i, 12, 0, first, last);
    end
    cycles(20);
    set_stall(7, 2, 0);
    drain();
    if (link_requests_of[address[39:3]] != 1) begin
      fail($sformatf("held stream went out as %0d cube requests", link_requests_of[address[39:3]]));
    end
    for (int i = 0; i < 6; i++) begin
      if (link_requests_of[held[i][39:3]] != 1) begin
        fail($sformatf("held stream of opcode %0d went out as %0d cube requests", ADD + i, link_requests_of[held[i][39:3]]));
      end
    end

    // Free link credits: a successor's first add costs a cube request, so only the
    // acceptance rate is held to one per cycle here.
    address = place(5, 1, -1, 0);
    watched_word = address[39:3];
    link_edges_of_watched.delete();
    cycles(50);
    read_register(MERGE_COUNT, merges_before);
    stream(0, address, ADD, stream_length, 0, first, last);
    drain();
    read_register(MERGE_COUNT, merges_after);
    merges = merges_after - merges_before;
    requests = link_requests_of[address[39:3]];
    $display("FIGURE merge_stream_requests_per_cycle_free %s", rate(stream_length, last - first + 1));
    $display("FIGURE stream_cube_requests_free %0d", requests);
    if (merges != stream_length - requests) begin
      fail($sformatf("free stream: MERGE_COUNT rose by %0d, expected %0d adds less %0d cube requests", merges, stream_length, requests));
    end
    if (cube_word(address[39:3]) !== model.word(address[39:3])) begin
      fail($sformatf("free stream: word %h is %h at the cube, expected %h", address[39:3], cube_word(address[39:3]), model.word(address[39:3])));
    end
    if (link_edges_of_watched.size() == 0 || link_edges_of_watched[0] - first > LATENCY_LIMIT) begin
      fail("free stream: first cube request late or missing");
    end
    gap = 0;
    for (int i = 1; i < link_edges_of_watched.size(); i++) begin
      if (link_edges_of_watched[i] - link_edges_of_watched[i - 1] > gap) begin
        gap = link_edges_of_watched[i] - link_edges_of_watched[i - 1];
      end
    end
    $display("FIGURE stream_dispatch_gap_max %0d", gap);
    if (link_edges_of_watched.size() > 0 && last - link_edges_of_watched[$] > 60) begin
      fail("free stream: dispatch held off by the stream");
    end

    // a read from another port waits on a merge stream and is answered (DR-2)
    address = place(3, 0, -1, 0);
    for (int i = 0; i < 150; i++) begin
      send(0, address, ADD, 64'd1);
    end
    cycles(60);
    send_ranged(1, address, initial_word(address[39:3]), initial_word(address[39:3]) + 150);
    wait_taken(1);
    begin
      int waited;
      waited = 0;
      while (pending.num() != 0 && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (pending.num() != 0) begin
        fail("read behind a merge stream not answered within 400 cycles");
      end
    end
    wait_taken(0);
    drain();

    // merges alternating with allocations into one slice at one issue per cycle (DR-3)
    set_all_latencies(4, 8);
    address = place(3, 0, 0, 2);
    begin
      int base;
      base = accept_edges[2].size();
      for (int i = 1; i < 64; i++) begin
        send(2, address, ADD, pick_operand(ADD, address));
        send(2, place(3, -1, i, 2), ADD, pick_operand(ADD, address));
      end
      wait_taken(2);
      if (accept_edges[2][$] - accept_edges[2][base] != 125) begin
        fail($sformatf("alternating merges and allocations took %0d cycles for 126 requests", accept_edges[2][$] - accept_edges[2][base] + 1));
      end
    end
    drain();

    // every slice, twice with other vaults and opcodes
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        fill_set(s, round);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      successor_sweep(s);
      class_sweep(s);
      alternation_sweep(s);
    end
    require_exact();
    check_memory();
    check_counters();
  endtask

  // A request the design lost is taken off the books after the failure, so that
  // the rest of the run still drains.
  task automatic wait_answered(int limit, string what);
    int waited;
    waited = 0;
    while (pending.num() != 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (pending.num() != 0) begin
      foreach (pending[key]) begin
        fail($sformatf("%s: port %0d tag %0d opcode %0d word %h taken at edge %0d not answered in %0d cycles", what, pending[key].port, pending[key].tag, pending[key].opcode, pending[key].address[39:3], pending[key].accept_edge, limit));
      end
      pending.delete();
      undispatched.delete();
    end
  endtask

  // READ X, then READ Y and a second request to X a set number of cycles later
  task automatic completion_case(int slice, int gap, int first_opcode, int second_opcode, output logic [39:0] x);
    logic [39:0] y;
    int set;
    int base;
    set = random_range(63);
    x = place(slice, -1, set, 0);
    y = place(slice, -1, set, 0);
    base = accept_edges[0].size();
    send(0, x, first_opcode, pick_operand(first_opcode, x));
    cycles(gap - 1);
    send(0, y, READ, '0);
    cycles(1);
    send(0, x, second_opcode, pick_operand(second_opcode, x));
    wait_taken(0);
    if (accept_edges[0][base + 2] - accept_edges[0][base] != gap) begin
      fail($sformatf("requests to word %h taken %0d cycles apart, the case needs %0d", x[39:3], accept_edges[0][base + 2] - accept_edges[0][base], gap));
    end
  endtask

  // requests behind dispatched entries
  task automatic run_replay();
    logic [39:0] address;
    logic [63:0] current;
    logic [39:0] words [PORTS][$];

    set_all_latencies(30, 30);

    // one port, one word, every opcode behind a dispatched entry
    address = place(6, -1, -1, 0);
    send(0, address, READ, '0);
    send(0, address, ADD, 64'd5);
    send(0, address, SWAP, 64'h1234_5678_9ABC_DEF0);
    send(0, address, READ, '0);
    send(0, address, CAS32, 64'hAAAA_5555_9ABC_DEF0);
    send(0, address | 40'h4, CAS32, 64'h0F0F_0F0F_1234_5678);
    send(0, address, READ, '0);
    send(0, address, XOR, 64'hFF00_FF00_FF00_FF00);
    send(0, address, OR, 64'h1);
    send(0, address, 11, '0);
    send(0, address, MIN, 64'h0000_0000_FFFF_0000);
    send(0, address, MAX, 64'h0000_0001_0000_0000);
    send(0, address, READ, '0);
    send(0, address, AND, 64'hFFFF_FFFF_FFFF_FFF0);
    send(0, address, SWAP, 64'd0);
    send(0, address, READ, '0);
    drain();

    // CAS32 on both halves of one word back to back (case 3)
    address = place(1, -1, -1, 1);
    current = initial_word(address[39:3]);
    send(1, address | 40'h4, CAS32, {32'hCAFE_0001, current[63:32]});
    send(1, address, CAS32, {32'hCAFE_0002, current[31:0]});
    send(1, address, READ, '0);
    send(1, address | 40'h4, CAS32, {32'hCAFE_0003, current[63:32]});
    send(1, address | 40'h5, CAS32, {32'hCAFE_0004, 32'hCAFE_0001});
    send(1, address | 40'h3, READ, '0);
    drain();

    // posted atomics behind a read, then a read behind them
    address = place(2, -1, -1, 2);
    send(2, address, READ, '0);
    send(2, address, ADD, 64'd3);
    send(2, address, ADD, 64'd4);
    send(2, address, XOR, 64'h10);
    send(2, address, READ, '0);
    drain();

    // back-to-back traffic to one set with every way live (DR-5)
    set_all_latencies(6, 20);
    for (int p = 0; p < 2; p++) begin
      words[p].delete();
      for (int i = 0; i < 2; i++) begin
        words[p].push_back(place(2, i + 2 * p, 9, p));
      end
    end
    for (int i = 0; i < 120; i++) begin
      send_mixed(0, words[0][i % 2]);
      send_mixed(1, words[1][(i / 3) % 2]);
    end
    drain();
    set_all_latencies(30, 30);

    // more waiters than replay slots on two slices
    for (int p = 0; p < PORTS; p++) begin
      words[p].delete();
      for (int i = 0; i < 12; i++) begin
        words[p].push_back(place((p < 2) ? 2 : 5, -1, -1, p));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (words[p][i]) begin
        send(p, words[p][i], READ, '0);
      end
      foreach (words[p][i]) begin
        send(p, words[p][i], SWAP, {random_bits(), random_bits()});
        send(p, words[p][i], ADD, 64'd1);
      end
      foreach (words[p][i]) begin
        send(p, words[p][i], READ, '0);
      end
    end
    drain();

    // heavy reuse of a few words per port and slice, with sets filling up
    set_all_latencies(4, 40);
    build_pools(3, 2);
    for (int i = 0; i < 300; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        int slice;
        slice = random_range(3) + 2 * (p % 2);
        send_mixed(p, owned_pool[p][slice][random_range(2)]);
      end
      if (i % 4 == 3) begin
        cycles(4);
      end
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      words[p].delete();
      for (int i = 0; i < 6; i++) begin
        words[p].push_back(place(1, -1, 33, p));
      end
    end
    set_all_latencies(4, 12);
    for (int i = 0; i < 120; i++) begin
      for (int p = 0; p < PORTS; p += 2) begin
        send_mixed(p, words[p][random_range(5)]);
      end
    end
    drain();

    // A second READ X reaches its compare in each cycle around the release of the
    // first one's response, with the vault answering at once or one cycle later.
    for (int latency = 0; latency <= 1; latency++) begin
      for (int gap = 6; gap <= 22; gap++) begin
        logic [39:0] x;
        int slice;
        slice = gap % SLICES;
        set_latency(slice, latency, latency);
        drain();
        completion_case(slice, gap, (gap % 2 == 0) ? READ : SWAP, READ, x);
        wait_answered(200, $sformatf("compare in the cycle of completion, gap %0d latency %0d", gap, latency));
        drain();
      end
    end

    // ADD X becomes the successor of READ X while the entry completes
    for (int latency = 0; latency <= 1; latency++) begin
      for (int gap = 6; gap <= 22; gap++) begin
        logic [39:0] x;
        logic [127:0] request;
        int slice;
        slice = (gap + 3) % SLICES;
        set_latency(slice, latency, latency);
        drain();
        completion_case(slice, gap, READ, ADD, x);
        wait_answered(200, $sformatf("successor in the cycle of completion, gap %0d latency %0d", gap, latency));
        drain();
        request = last_link_request_of.exists(x[39:3]) ? last_link_request_of[x[39:3]] : '0;
        if (!link_requests_of.exists(x[39:3]) || link_requests_of[x[39:3]] != 2 || request[107:104] != 4'(ADD)) begin
          fail($sformatf("successor in the cycle of completion, gap %0d latency %0d: word %h got %0d cube requests, the last with opcode %0d", gap, latency, x[39:3], link_requests_of.exists(x[39:3]) ? link_requests_of[x[39:3]] : 0, request[107:104]));
        end
        if (cube_word(x[39:3]) !== model.word(x[39:3])) begin
          fail($sformatf("successor in the cycle of completion, gap %0d latency %0d: word %h is %h at the cube, expected %h", gap, latency, x[39:3], cube_word(x[39:3]), model.word(x[39:3])));
        end
      end
    end
    set_all_latencies(1, 40);

    // out-of-order vault answers at full rate into in-order release
    set_all_latencies(1, 40);
    for (int p = 0; p < PORTS; p += 2) begin
      words[p].delete();
      for (int i = 0; i < 16; i++) begin
        words[p].push_back(place(3, i % 4, -1, p));
      end
    end
    for (int i = 0; i < 160; i++) begin
      send_mixed(0, words[0][random_range(15)]);
      send_mixed(2, words[2][random_range(15)]);
    end
    drain();
    require_exact();
    check_memory();
    check_counters();
  endtask

  // two ports on one word in one cycle of an idle hub
  task automatic conflict_pair(int first, int second, int first_opcode, int second_opcode);
    logic [39:0] address;
    logic [39:0] other;
    drain();
    address = place(random_range(SLICES - 1), -1, -1, first);
    address[2] = 1'(random_bits());
    other = address;
    other[1:0] = 2'(random_bits());
    lane_order_armed = 1;
    send(first, address, first_opcode, pick_operand(first_opcode, address));
    send(second, other, second_opcode, pick_operand(second_opcode, other));
    wait_taken(first);
    wait_taken(second);
    lane_order_armed = 0;
    if (accept_edges[first][$] != accept_edges[second][$]) begin
      fail($sformatf("ports %0d and %0d on an idle hub were not taken in one cycle", first, second));
    end
    drain();
    send(second, address, READ, '0);
  endtask

  // A request parked in the cycle in which a way of its set is freed is woken
  // by that free. The freed way holds the oldest cube tag and the other three
  // wait on a stopped vault. With the cube at six cycles, the fifth word of
  // the set parks in the cycle of the free when it is taken 17 cycles after
  // the request that frees the way, and one cycle to either side is tried as
  // well. Reads that wait on the held ways, issued once the slots of the
  // first four are free again, push the fifth word into each replay slot.
  // The fifth word must reach the link while the three stay held.
  localparam int PARK_GAP = 17;

  task automatic park_sweep(int slice);
    int port;
    int set;
    int base;
    int waited;
    logic [39:0] held [3];
    logic [39:0] parked;

    port = slice % PORTS;
    set_latency(slice, 6, 6);
    for (int waiters = 0; waiters < REPLAY_SLOTS; waiters++) begin
      for (int gap = PARK_GAP - 1; gap <= PARK_GAP + 1; gap++) begin
        set = (8 * waiters + gap + slice) % 64;
        set_stall(slice, 0, 1);
        base = accept_edges[port].size();
        send(port, place(slice, 1, set, port), READ, '0);
        for (int way = 0; way < 3; way++) begin
          held[way] = place(slice, 0, set, port);
          send(port, held[way], ADD, pick_operand(ADD, held[way]));
        end
        wait_taken(port);
        cycles(3);
        for (int i = 0; i < waiters; i++) begin
          send(port, held[i % 3], READ, '0);
        end
        wait_taken(port);

        // a request offered at a falling edge is taken two edges later
        while (edge_count < accept_edges[port][base] + gap - 2) begin
          cycles(1);
        end
        parked = place(slice, 2, set, port);
        send(port, parked, READ, '0);
        wait_taken(port);
        if (accept_edges[port][$] - accept_edges[port][base] != gap) begin
          fail($sformatf("slice %0d: fifth word taken %0d cycles behind the first, %0d intended", slice, accept_edges[port][$] - accept_edges[port][base], gap));
        end
        waited = 0;
        while (requests_to(parked) == 0 && waited < 60) begin
          cycles(1);
          waited++;
        end
        if (requests_to(parked) == 0) begin
          fail($sformatf("slice %0d: fifth word of set %0d, %0d cycles behind the first and %0d waiters, not sent while three ways stayed held", slice, set, gap, waiters));
        end
        set_stall(slice, 0, 0);
        drain();
      end
    end
    set_latency(slice, 4, 12);
  endtask

  task automatic run_conflict();
    int combinations [9][2];
    logic [39:0] address;
    logic [39:0] words [6];

    combinations = '{'{SWAP, READ}, '{READ, SWAP}, '{ADD, READ}, '{SWAP, SWAP}, '{CAS32, CAS32}, '{XOR, SWAP}, '{READ, ADD}, '{MAX, CAS32}, '{ADD, ADD}};
    set_all_latencies(4, 12);

    // lane order by host port number
    for (int first = 0; first < PORTS; first++) begin
      for (int second = first + 1; second < PORTS; second++) begin
        for (int c = 0; c < 9; c++) begin
          conflict_pair(first, second, combinations[c][0], combinations[c][1]);
        end
      end
    end
    drain();

    // random pairs and opcodes
    for (int i = 0; i < 80; i++) begin
      int first;
      int second;
      first = random_range(PORTS - 2);
      second = random_range(PORTS - 1, first + 1);
      conflict_pair(first, second, random_range(15), random_range(15));
    end

    // four ports to one slice in one cycle: two are granted, the others wait
    for (int i = 0; i < 24; i++) begin
      int slice;
      slice = i % SLICES;
      drain();
      address = place(slice, -1, -1, 0);
      for (int p = 0; p < PORTS; p++) begin
        if (i % 3 == 0) begin
          send(p, address, XOR, {random_bits(), random_bits()});
        end else begin
          send_mixed(p, place(slice, -1, -1, p));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_taken(p);
      end
    end
    drain();

    // second add in each cycle of the first one's dispatch (DR-1, merge in the closing cycle)
    for (int gap = 0; gap <= 14; gap++) begin
      int port;
      port = gap % PORTS;
      address = place(gap % SLICES, -1, -1, port);
      send(port, address, ADD, pick_operand(ADD, address));
      cycles(gap);
      send(port, address, ADD, pick_operand(ADD, address));
      drain();
      send(port, address, READ, '0);
      drain();
    end

    // a posted atomic never merges past a waiter, held and with free credits
    hold_vault(1, 4, 2);
    address = place(4, 2, -1, 1);
    send(1, address, ADD, 64'd100);
    send(1, address, READ, '0);
    send(1, address, ADD, 64'd20);
    send(1, address, READ, '0);
    send(1, address, ADD, 64'd3);
    wait_taken(1);
    cycles(30);
    set_stall(4, 2, 0);
    drain();
    address = place(4, 2, -1, 1);
    send(1, address, ADD, 64'd100);
    send(1, address, READ, '0);
    send(1, address, ADD, 64'd20);
    send(1, address, READ, '0);
    drain();

    // set full: a fifth word of one set is parked and a younger request waits behind it
    set_latency(4, 60, 60);
    for (int i = 0; i < 6; i++) begin
      words[i] = place(4, -1, 17, 3);
    end
    for (int i = 0; i < 4; i++) begin
      send(3, words[i], READ, '0);
    end
    send(3, words[4], ADD, 64'd7);
    send(3, words[4], READ, '0);
    send(3, words[5], SWAP, 64'h5555);
    send(3, words[5], READ, '0);
    send(3, words[0], SWAP, 64'h77);
    send(3, words[0], READ, '0);
    drain();

    // Two requests to one word parked behind a full set. Cube tags are released in
    // order, so the filler answered first holds the oldest tag.
    for (int variant = 0; variant < 2; variant++) begin
      logic [39:0] fillers [4];
      logic [39:0] y;
      int slice;
      int waited;
      slice = 6 - variant;
      set_latency(slice, 4, 4);
      for (int i = 0; i < 4; i++) begin
        fillers[i] = place(slice, (i == 0) ? 1 : 0, 41, 0);
      end
      y = place(slice, 2, 41, 0);
      set_stall(slice, 0, 1);
      set_stall(slice, 1, 1);
      for (int i = 0; i < 4; i++) begin
        send(0, fillers[i], ADD + i, pick_operand(ADD + i, fillers[i]));
      end
      cycles(20);
      send(0, y, (variant == 0) ? READ : SWAP, {random_bits(), random_bits()});
      send(0, y, READ, '0);
      wait_taken(0);
      cycles(40);
      if (pending.num() != 2 || link_requests_of.exists(y[39:3])) begin
        fail($sformatf("set full: word %h sent with four entries of its set outstanding", y[39:3]));
      end

      // one filler answered frees one way, and the older request must take it
      set_stall(slice, 1, 0);
      waited = 0;
      while (!link_requests_of.exists(y[39:3]) && waited < 100) begin
        cycles(1);
        waited++;
      end
      if (!link_requests_of.exists(y[39:3])) begin
        fail($sformatf("set full: neither parked request to word %h was sent after a way was freed", y[39:3]));
      end
      set_stall(slice, 0, 0);
      wait_answered(200, "two requests parked behind a full set");
      if (answered_accept_edges[y[39:3]].size() == 2 && answered_accept_edges[y[39:3]][0] > answered_accept_edges[y[39:3]][1]) begin
        fail($sformatf("set full: the two requests to word %h were answered out of order", y[39:3]));
      end
      drain();
      set_latency(slice, 4, 12);
    end

    // a younger request finds the parked one some cycles later
    for (int i = 0; i < 4; i++) begin
      send(3, words[i], READ, '0);
    end
    send(3, words[4], ADD, 64'd9);
    for (int i = 0; i < 6; i++) begin
      send(3, place(4, -1, 20 + i, 3), READ, '0);
    end
    send(3, words[4], READ, '0);
    send(3, words[4], SWAP, 64'h99);
    send(3, words[5], READ, '0);
    send(3, words[4], READ, '0);
    drain();
    set_latency(4, 4, 12);

    for (int slice = 0; slice < SLICES; slice++) begin
      park_sweep(slice);
    end

    // swap then read behind a dispatched entry, the read sweeping its completion (DR-4)
    set_all_latencies(20, 20);
    for (int delay = 0; delay <= 36; delay++) begin
      int port;
      port = delay % PORTS;
      address = place((delay * 3) % SLICES, -1, -1, port);
      send(port, address, READ, '0);
      send(port, address, SWAP, {random_bits(), random_bits()});
      cycles(delay);
      send(port, address, READ, '0);
      drain();
    end
    require_exact();
    check_memory();
    check_counters();
  endtask

  // host ready low for long stretches
  bit pressure;

  initial begin
    pressure = 0;
    forever begin
      @(negedge clk);
      if (pressure) begin
        int port;
        int stretch;
        int pause;
        drawing = STREAM_PRESSURE;
        port = random_range(PORTS - 1);
        stretch = random_range(300, 30);
        rsp_ready_percent[port] = 0;
        fork
          begin
            automatic int held_port = port;
            automatic int held_stretch = stretch;
            repeat (held_stretch) @(negedge clk);
            rsp_ready_percent[held_port] = 100;
          end
        join_none
        pause = random_range(120, 20);
        drawing = STREAM_TEST;
        cycles(pause);
      end
    end
  end

  // Responses to one port from every slice in turn arrive faster than the
  // port takes them, so one leaves a lane buffer in nearly every cycle.
  function automatic void response_stream(int port, int count);
    int opcode;
    for (int i = 0; i < count; i++) begin
      opcode = (i % 4 == 3) ? SWAP : READ;
      send(port, place((i + 2 * port) % SLICES, -1, -1, port), opcode, {random_bits(), random_bits()});
    end
  endfunction

  // Host ready falls for one or three cycles at each response of a stream,
  // on every port at once, so that the response leaving its lane buffer in
  // that cycle goes to the skid entry. Then ready falls in every second and
  // in every fourth cycle on one port at a time. Its lanes then hold more
  // than the port takes, so every edge with ready high from the first to the
  // last response of the stream must deliver one: the skid entry's response
  // follows at the edge after ready rises, and the lane buffers are popped
  // again as soon as the skid entry is empty.
  localparam int SKID_STREAM = 24;

  task automatic skid_sweep();
    set_all_latencies(6, 6);
    for (int width = 1; width <= 3; width += 2) begin
      for (int offset = 0; offset < SKID_STREAM; offset++) begin
        for (int p = 0; p < PORTS; p++) begin
          ready_script[p].delete();
          repeat ((offset + 6 * p) % SKID_STREAM) ready_script[p].push_back(1'b1);
          repeat (width) ready_script[p].push_back(1'b0);
          ready_armed[p] = 1;
          response_stream(p, SKID_STREAM);
        end
        drain();
      end
    end

    skid_logging = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int pattern = 0; pattern < 6; pattern++) begin
        int period;
        int phase;
        period = (pattern < 2) ? 2 : 4;
        phase = (pattern < 2) ? pattern : pattern - 2;
        ready_script[p].delete();
        for (int i = 0; i < 6 * SKID_STREAM; i++) begin
          ready_script[p].push_back((i + phase) % period != 0);
        end
        ready_armed[p] = 1;
        delivery_edges[p].delete();
        idle_ready_edges[p].delete();
        response_stream(p, SKID_STREAM + 8);
        drain();
        if (delivery_edges[p].size() != SKID_STREAM + 8) begin
          fail($sformatf("host port %0d: %0d responses delivered with ready low every %0d cycles, %0d expected", p, delivery_edges[p].size(), period, SKID_STREAM + 8));
        end else begin
          $display("skid: port %0d ready low every %0d cycles in phase %0d, %0d responses over %0d edges", p, period, phase, delivery_edges[p].size(), delivery_edges[p][$] - delivery_edges[p][0]);
        end
        foreach (idle_ready_edges[p][i]) begin
          if (delivery_edges[p].size() > 0 && idle_ready_edges[p][i] > delivery_edges[p][0] && idle_ready_edges[p][i] < delivery_edges[p][$]) begin
            fail($sformatf("host port %0d: ready high with no response at edge %0d of a stream held in the lane buffers (ready low every %0d cycles)", p, idle_ready_edges[p][i], period));
            break;
          end
        end
        ready_script[p].delete();
      end
    end
    skid_logging = 0;
  endtask

  task automatic run_backpressure();
    logic [39:0] address;

    skid_sweep();

    // a vault queue fills behind a vault without credits
    set_all_latencies(2, 10);
    set_stall(2, 1, 1);
    address = place(2, 1, -1, 1);
    send(1, address, ADD, 64'd1);
    for (int i = 0; i < LINK_CREDITS - 1; i++) begin
      send(1, place(2, 1, -1, 1), READ, '0);
    end
    wait_taken(1);
    wait_credits_gone(2, 1);
    for (int i = 0; i < 12; i++) begin
      send(1, place(2, 1, -1, 1), (i % 2 == 0) ? READ : OR, 64'h10);
    end
    for (int i = 0; i < 6; i++) begin
      send(1, address, ADD, 64'd2);
    end
    send(1, address, READ, '0);
    wait_taken(1);
    cycles(100);
    set_stall(2, 1, 0);
    drain();

    set_all_latencies(2, 40);
    build_pools(16, 4);
    pressure = 1;
    traffic = HOTSPOT;
    traffic_percent = 90;
    for (int phase = 0; phase < 24; phase++) begin
      hot_slice = random_range(SLICES - 1);
      for (int step = 0; step < 8; step++) begin
        int slice;
        int vault;
        slice = random_range(SLICES - 1);
        vault = random_range(VAULTS - 1);
        set_stall(slice, vault, 1);
        cycles(25);
        if (step % 2 == 1) begin
          for (int s = 0; s < SLICES; s++) begin
            for (int v = 0; v < VAULTS; v++) begin
              if (stalled[s][v] && random_range(1) == 1) begin
                set_stall(s, v, 0);
              end
            end
          end
        end
        cycles(25);
      end
    end
    pressure = 0;
    stop_traffic();
    flush_offers();
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < VAULTS; v++) begin
        set_stall(s, v, 0);
      end
    end
    cycles(320);
    for (int p = 0; p < PORTS; p++) begin
      rsp_ready_percent[p] = 100;
    end
    drain();
    require_exact();
    check_memory();
    check_counters();
  endtask

  // configuration port
  task automatic run_config();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] previous;
    logic [1:0] response;
    logic [39:0] address;
    logic [11:0] unmapped [6];
    longint first;
    longint last;
    int merges_before;

    set_all_latencies(4, 12);

    // reset values
    expect_read(ID, ID_VALUE);
    expect_read(CONTROL, 32'h1);
    expect_read(SCRATCH, 32'h0);
    expect_read(REQUEST_COUNT, 32'h0);
    expect_read(RESPONSE_COUNT, 32'h0);
    expect_read(MERGE_COUNT, 32'h0);
    read_register(STATUS, value);
    if (value[0] != 1'b1 || value[15:8] != 8'h00 || value[31:16] != 16'h0 || value[7:2] != 6'h0) begin
      fail($sformatf("STATUS %h after reset with nothing pending", value));
    end

    // read and write, byte strobes
    expect_write(SCRATCH, 32'hA5A5_5A5A, 4'hF, OKAY);
    expect_read(SCRATCH, 32'hA5A5_5A5A);
    expect_write(SCRATCH, 32'hFFFF_FFFF, 4'b0101, OKAY);
    expect_read(SCRATCH, 32'hA5FF_5AFF);
    expect_write(SCRATCH, 32'h0000_0000, 4'b0000, OKAY);
    expect_read(SCRATCH, 32'hA5FF_5AFF);
    expect_write(SCRATCH, 32'h0000_0000, 4'b1010, OKAY);
    expect_read(SCRATCH, 32'h00FF_00FF);
    expect_write(CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(CONTROL, 32'h1);
    expect_write(CONTROL, 32'h0, 4'b1110, OKAY);
    expect_read(CONTROL, 32'h1);
    expect_write(CONTROL, 32'h0, 4'b0001, OKAY);
    expect_read(CONTROL, 32'h0);
    expect_write(CONTROL, 32'h1, 4'hF, OKAY);
    expect_read(CONTROL, 32'h1);

    // read-only registers refuse writes and keep their values
    expect_write(ID, 32'h0, 4'hF, SLVERR);
    expect_read(ID, ID_VALUE);
    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(REQUEST_COUNT, 32'h55, 4'hF, SLVERR);
    expect_write(RESPONSE_COUNT, 32'h55, 4'hF, SLVERR);
    expect_write(MERGE_COUNT, 32'h55, 4'hF, SLVERR);
    expect_read(REQUEST_COUNT, 32'h0);
    expect_read(RESPONSE_COUNT, 32'h0);
    expect_read(MERGE_COUNT, 32'h0);

    // unmapped and unaligned offsets
    unmapped = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h00D};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, SLVERR);
      expect_write(unmapped[i], 32'h1234_5678, 4'hF, SLVERR);
    end
    expect_read(SCRATCH, 32'h00FF_00FF);
    expect_read(CONTROL, 32'h1);

    // write data after the address: nothing is taken until both are offered
    data_delay = 5;
    expect_write(SCRATCH, 32'h2468_ACE0, 4'hF, OKAY);
    expect_read(SCRATCH, 32'h2468_ACE0);
    expect_write(ID, 32'h0, 4'hF, SLVERR);
    data_delay = 0;

    // slow response acceptance
    axi_ready_percent = 20;
    expect_write(SCRATCH, 32'h1357_9BDF, 4'hF, OKAY);
    expect_read(SCRATCH, 32'h1357_9BDF);
    expect_read(ID, ID_VALUE);
    axi_ready_percent = 100;

    // merge_enable 0: a same-address stream goes out request by request
    expect_write(CONTROL, 32'h0, 4'hF, OKAY);
    cycles(10);
    address = place(6, 3, -1, 0);
    read_register(MERGE_COUNT, value);
    merges_before = value;
    for (int i = 0; i < 24; i++) begin
      send(0, address, ADD, pick_operand(ADD, address));
    end
    drain();
    read_register(MERGE_COUNT, value);
    if (value != merges_before || link_requests_of[address[39:3]] != 24) begin
      fail($sformatf("merge_enable 0: %0d merges and %0d cube requests for 24 adds", value - merges_before, link_requests_of[address[39:3]]));
    end

    // held vault with merging off: adds wait their turn and none merges
    hold_vault(1, 6, 1);
    address = place(6, 1, -1, 1);
    for (int i = 0; i < 6; i++) begin
      send(1, address, ADD, 64'd2);
    end
    wait_taken(1);
    read_register(STATUS, value);
    if (value[8 + 6] != 1'b1 || value[1] != 1'b1) begin
      fail($sformatf("STATUS %h with work held in slice 6", value));
    end
    cycles(20);
    set_stall(6, 1, 0);
    drain();
    if (link_requests_of[address[39:3]] != 6) begin
      fail($sformatf("merge_enable 0 with a held vault: %0d cube requests for 6 adds", link_requests_of[address[39:3]]));
    end

    // merge_enable 1 again: the held stream folds into one request
    expect_write(CONTROL, 32'h1, 4'hF, OKAY);
    cycles(10);
    hold_vault(2, 0, 0);
    address = place(0, 0, -1, 2);
    read_register(MERGE_COUNT, value);
    merges_before = value;
    stream(2, address, OR, 16, 0, first, last);
    cycles(10);
    read_register(MERGE_COUNT, value);
    if (value - merges_before != 15) begin
      fail($sformatf("merge_enable 1: %0d merges for a held stream of 16", value - merges_before));
    end
    set_stall(0, 0, 0);
    drain();
    check_counters();

    // configuration writes and counter reads during traffic
    traffic = RANDOM;
    traffic_percent = 80;
    scratch = 32'h1357_9BDF;
    previous = 0;
    for (int i = 0; i < 24; i++) begin
      logic [31:0] data;
      logic [3:0] strobe;
      int low;
      data = random_bits();
      strobe = 4'(random_bits());
      expect_write(SCRATCH, data, strobe, OKAY);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          scratch[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      expect_read(SCRATCH, scratch);
      expect_write(CONTROL, 32'(i % 2), 4'hF, OKAY);
      expect_read(CONTROL, 32'(i % 2));
      low = requests_accepted;
      read_register(REQUEST_COUNT, value);
      if (value < previous || value < 32'(low - 2 * PORTS * 4) || value > 32'(requests_accepted)) begin
        fail($sformatf("REQUEST_COUNT %0d read in traffic, bench counted %0d to %0d", value, low, requests_accepted));
      end
      previous = value;
      read_register(STATUS, value);
      if (value[0] != 1'b1) begin
        fail($sformatf("STATUS %h in traffic", value));
      end
    end
    expect_write(CONTROL, 32'h1, 4'hF, OKAY);
    stop_traffic();
    flush_offers();
    drain();
    require_exact();
    check_memory();
    check_counters();
  endtask

  // core reset tasks
  word_address_t reset_words [$];

  // hold the host ports with one request per port, to every pair across calls
  function automatic void first_cycle_requests(int round);
    for (int p = 0; p < PORTS; p++) begin
      int slice;
      slice = 2 * ((p + round) % 4) + (round % 2);
      send(p, place(slice, -1, -1, p), (p % 2 == 0) ? SWAP : READ, {random_bits(), random_bits()});
    end
  endfunction

  function automatic void note_reset();
    model.touched_words(reset_words);
    traffic = QUIET;
    flush_offers();
    replace_offers = 1;
    requests_accepted = 0;
    posted_accepted = 0;
    responses_delivered = 0;
    posted_link_requests = 0;
  endfunction

  // after a core reset every word touched since the last settle point comes from the cube
  task automatic adopt_reset_words();
    foreach (reset_words[i]) begin
      if (!model.adopt(reset_words[i], cube_word(reset_words[i]))) begin
        fail($sformatf("word %h holds %h after the reset, a value its port's requests never gave it", reset_words[i], cube_word(reset_words[i])));
      end
    end
    reset_words.delete();
    model.settle();
    undispatched.delete();
  endtask

  // host requests waiting through the reset are taken at edge 9 after the release
  task automatic check_first_cycle(int round);
    logic [31:0] value;
    wait_taken(0);
    wait_taken(1);
    wait_taken(2);
    wait_taken(3);
    for (int p = 0; p < PORTS; p++) begin
      if (accept_edges[p][$] != accept_edges[0][$]) begin
        fail($sformatf("round %0d: first requests after reset taken at edges %0d and %0d", round, accept_edges[0][$], accept_edges[p][$]));
      end
    end
    if (accept_edges[0][$] != core_release_edge + 8) begin
      fail($sformatf("round %0d: first request taken at edge %0d after the core reset, expected edge 9", round, accept_edges[0][$] - core_release_edge + 1));
    end
    read_register(STATUS, value);
    if (value[0] != 1'b1) begin
      fail($sformatf("round %0d: STATUS %h once host ready has risen", round, value));
    end
  endtask

  // Core ready rises at edge 7 after the release and the slave sees it at the
  // third axi_clk edge after that (12 or 13), so a waiting transfer is taken at 14 or 15.
  function automatic void check_first_transfer(int round, int serial);
    int taken_edge;
    if (!axi_taken_time_of.exists(serial)) begin
      fail($sformatf("round %0d: AXI transfer offered in the core reset was never taken", round));
      return;
    end
    taken_edge = int'((axi_taken_time_of[serial] - core_release_time) / period_ns) + 1;
    if (taken_edge < 14 || taken_edge > 15) begin
      fail($sformatf("round %0d: AXI transfer offered in the core reset taken at edge %0d after the release, expected 14 or 15", round, taken_edge));
    end
  endfunction

  // A reset edge that falls exactly on a clock edge would leave the edge count
  // undefined, so an offset onto the clock edge is moved off by one percent.
  function automatic real reset_offset(int low, int high, int clock_edge = 50);
    int percent;
    percent = random_range(high, low);
    if (percent == clock_edge) begin
      percent = clock_edge + 1;
    end
    return percent / 100.0;
  endfunction

  task automatic run_reset_core();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] expected;
    bit dropped;
    bit write_pending;
    bit write_cut;
    bit write_late;
    bit read_waits;
    int write_serial;
    int read_serial;
    int waiting_rounds;
    int cut_rounds;
    realtime fall_time;

    waiting_rounds = 0;
    cut_rounds = 0;
    for (int round = 0; round < 24; round++) begin
      write_cut = 0;
      write_late = 0;
      set_all_latencies(random_range(2, 8), random_range(10, 40));
      build_pools(8, 2);
      traffic = (round % 2 == 0) ? RANDOM : MIXED;
      traffic_percent = 70;
      cycles(random_range(400, 60));

      // an AXI write in flight on some rounds
      write_pending = (round % 3 != 2);
      written = random_bits();
      if (write_pending) begin
        axi_start(1, SCRATCH, written, 4'hF, write_serial);
        cycles(random_range(3));
      end

      // A write answered by axi_clk edge 1 of the reset keeps its OKAY. One taken
      // and not answered by then, or taken in the reset, gets SLVERR and no effect.
      #(period_ns * reset_offset(5, 90));
      rst_n = 1'b0;
      fall_time = $realtime;
      note_reset();
      first_cycle_requests(round);
      fork
        begin
          #(period_ns * core_reset_cycles);
          rst_n = 1'b1;
        end
        begin
          if (write_pending) begin
            axi_finish(write_serial, response, data, dropped);
            write_cut = axi_cut_of.exists(write_serial);
            write_late = !write_cut && axi_taken(write_serial) && axi_taken_time_of[write_serial] > fall_time;
            if (write_cut && response != SLVERR) begin
              fail($sformatf("round %0d: write cut by the core reset answered %0d", round, response));
            end
            if (!write_cut && response != OKAY) begin
              fail($sformatf("round %0d: write %s the core reset answered %0d", round, write_late ? "taken after" : "answered before", response));
            end
            if (write_late) begin
              check_first_transfer(round, write_serial);
              waiting_rounds++;
            end
            cut_rounds += int'(write_cut);
          end
          axi_start(0, SCRATCH, '0, '0, read_serial);
          read_waits = !core_ready_known || $realtime < core_ready_time;
        end
      join

      // the read offered in the reset, and SCRATCH as the write left it
      axi_finish(read_serial, response, data, dropped);
      expected = (write_pending && write_late) ? written : 32'h0;
      if (axi_cut_of.exists(read_serial)) begin
        if (response != SLVERR || data !== 32'h0) begin
          fail($sformatf("round %0d: read cut by the core reset gave %h response %0d", round, data, response));
        end
        cut_rounds++;
        expect_read(SCRATCH, expected);
      end else begin
        if (read_waits) begin
          check_first_transfer(round, read_serial);
          waiting_rounds++;
        end
        if (response != OKAY || data !== expected) begin
          fail($sformatf("round %0d: SCRATCH read after the core reset gave %h response %0d, expected %h", round, data, response, expected));
        end
      end
      check_first_cycle(round);
      expect_read(CONTROL, 32'h1);
      expect_write(SCRATCH, 32'h0, 4'hF, OKAY);
      drain(0);
      adopt_reset_words();
      check_counters();
    end
    if (waiting_rounds == 0 || cut_rounds == 0) begin
      fail($sformatf("%0d rounds with a transfer waiting through the core reset and %0d with one cut by it", waiting_rounds, cut_rounds));
    end
    check_memory();
  endtask

  // AXI reset in every cycle of a transfer
  task automatic run_reset_axi();
    int write_cycles;
    int read_cycles;
    int serial;
    bit dropped;
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] written;

    set_all_latencies(4, 16);
    build_pools(8, 2);
    traffic = RANDOM;
    traffic_percent = 30;
    scratch = 0;
    begin
      longint started;
      started = axi_edge_count;
      expect_write(SCRATCH, 32'h0, 4'hF, OKAY);
      write_cycles = int'(axi_edge_count - started);
      started = axi_edge_count;
      expect_read(SCRATCH, 32'h0);
      read_cycles = int'(axi_edge_count - started);
      $display("FIGURE axi_write_cycles %0d", write_cycles);
      $display("FIGURE axi_read_cycles %0d", read_cycles);
    end
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay <= ((kind < 2) ? write_cycles : read_cycles) + 1; delay++) begin
        written = random_bits();
        case (kind)
          0: axi_start(1, SCRATCH, written, 4'hF, serial);
          1: axi_start(1, ID, written, 4'hF, serial);
          2: axi_start(0, SCRATCH, '0, '0, serial);
          default: axi_start(0, 12'h020, '0, '0, serial);
        endcase
        repeat (delay) @(negedge axi_clk);
        #(period_ns * reset_offset(10, 180, 100));

        // the next transfer is offered while the reset is still low
        axi_rst_n = 1'b0;
        fork
          begin
            #(2.0 * period_ns * AXI_RESET_CYCLES);
            axi_rst_n = 1'b1;
          end
          begin
            case (kind)
              0: axi_start(1, ID, '0, 4'hF, serial);
              1: axi_start(1, SCRATCH, written, 4'hF, serial);
              2: axi_start(0, ID, '0, '0, serial);
              default: axi_start(0, SCRATCH, '0, '0, serial);
            endcase
          end
        join
        axi_finish(serial, response, data, dropped);
        case (kind)
          0: begin
            if (response != SLVERR) begin
              fail($sformatf("write to ID after the AXI reset answered %0d (delay %0d)", response, delay));
            end
            read_register(SCRATCH, data);
            if (data != scratch && data != written) begin
              fail($sformatf("SCRATCH %h after a write cut by the AXI reset, expected %h or %h", data, scratch, written));
            end
            scratch = data;
          end
          1: begin
            if (response != OKAY) begin
              fail($sformatf("write to SCRATCH after the AXI reset answered %0d (delay %0d)", response, delay));
            end
            scratch = written;
            expect_read(SCRATCH, scratch);
          end
          2: begin
            if (response != OKAY || data != ID_VALUE) begin
              fail($sformatf("read of ID after the AXI reset gave %h response %0d (delay %0d)", data, response, delay));
            end
          end
          default: begin
            if (response != OKAY || data != scratch) begin
              fail($sformatf("read of SCRATCH after the AXI reset gave %h response %0d, expected %h (delay %0d)", data, response, scratch, delay));
            end
          end
        endcase
        cycles(random_range(6));
      end
    end
    expect_read(CONTROL, 32'h1);
    stop_traffic();
    flush_offers();
    drain();
    require_exact();
    check_memory();
    check_counters();
  endtask

  // both resets, together and overlapping, across a transfer
  task automatic run_reset_both();
    logic [1:0] response;
    logic [31:0] data;
    logic [1:0] expected;
    bit dropped;
    int serial;
    int read_serial;

    for (int round = 0; round < 24; round++) begin
      real core_start;
      real axi_start_time;
      real core_end;
      real axi_end;
      set_all_latencies(random_range(2, 8), random_range(10, 30));
      build_pools(8, 2);
      traffic = RANDOM;
      traffic_percent = 60;
      cycles(random_range(200, 40));
      if (round % 2 == 0) begin
        axi_start(1, SCRATCH, random_bits(), 4'hF, serial);
      end else begin
        axi_start(0, STATUS, '0, '0, serial);
      end
      repeat (round % 6) @(negedge axi_clk);

      // offsets in clk periods from now
      case (round % 4)
        0: begin core_start = 0; axi_start_time = 0; end
        1: begin core_start = 1 + (round % 3); axi_start_time = 0; end
        2: begin core_start = 0; axi_start_time = 1 + (round % 3); end
        default: begin core_start = 0; axi_start_time = 2; end
      endcase
      core_end = core_start + core_reset_cycles + ((round % 4 == 3) ? 0 : (round % 3));
      axi_end = axi_start_time + 2 * AXI_RESET_CYCLES + ((round % 4 == 3) ? 3 : 0);
      #(period_ns * reset_offset(10, 90));
      fork
        begin
          #(period_ns * core_start);
          rst_n = 1'b0;
          note_reset();
          first_cycle_requests(round);
          #(period_ns * (core_end - core_start));
          rst_n = 1'b1;
        end
        begin
          #(period_ns * axi_start_time);
          axi_rst_n = 1'b0;
          #(period_ns * (axi_end - axi_start_time));
          axi_rst_n = 1'b1;
        end

        // offered once the master's own reset has dropped what it held
        begin
          wait (axi_rst_n === 1'b0);
          #(period_ns * 0.25);
          axi_start(0, SCRATCH, '0, '0, read_serial);
        end
      join

      // the transfer from before the resets is answered, if at all, as the core reset says
      axi_finish(serial, response, data, dropped);
      expected = axi_cut_of.exists(serial) ? SLVERR : OKAY;
      if (!dropped && response != expected) begin
        fail($sformatf("round %0d: transfer from before both resets answered %0d, expected %0d", round, response, expected));
      end
      axi_finish(read_serial, response, data, dropped);
      if (!dropped && axi_cut_of.exists(read_serial)) begin
        if (response != SLVERR || data != 0) begin
          fail($sformatf("round %0d: SCRATCH read cut by the core reset gave %h response %0d", round, data, response));
        end
        expect_read(SCRATCH, 32'h0);
      end else if (dropped || response != OKAY || data != 0) begin
        fail($sformatf("round %0d: SCRATCH read after both resets gave %h response %0d", round, data, response));
      end
      check_first_cycle(round);
      expect_read(CONTROL, 32'h1);
      drain(0);
      adopt_reset_words();
      check_counters();
    end
    check_memory();
  endtask

  // AXI4-Lite handshake cut by the core reset
  localparam int ANSWER_CYCLES = 100;

  // The slave raises ready at axi_clk edge A and rst_n falls lead_ps before edge
  // A+1. The master sees ready delay_ps late, so it takes the transfer at A+1.
  task automatic reset_in_handshake(bit write, int delay_ps, int lead_ps, int length);
    string access;
    string what;
    int serial;
    int waited;
    int answers;
    int taken_edge;
    bit raised;
    bit answered;
    bit dropped;
    realtime raise_time;
    logic [1:0] response;
    logic [31:0] data;

    access = write ? "write" : "read";
    what = $sformatf("SCRATCH %s, master delay %0d ps, rst_n %0d ps before the edge", access, delay_ps, lead_ps);
    @(negedge axi_clk);
    axi_ready_delay = delay_ps / 1000.0;
    delayed_awready = s_axi_awready;
    delayed_wready = s_axi_wready;
    delayed_arready = s_axi_arready;
    answers = axi_write_answers + axi_read_answers;
    axi_start(write, SCRATCH, random_bits() | 32'h1, 4'hF, serial);

    // edge A
    raised = 0;
    waited = 0;
    while (!raised && waited < 20) begin
      @(posedge axi_clk);
      raise_time = $realtime;
      #(0.05);
      raised = write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1);
      waited++;
    end
    if (!raised) begin
      fail($sformatf("%s: ready never rose", what));
      finish_run();
    end

    #(raise_time + 2.0 * period_ns - lead_ps / 1000.0 - $realtime);
    rst_n = 1'b0;
    fork
      begin
        #(period_ns * length);
        rst_n = 1'b1;
      end
      begin
        waited = 0;
        while (!axi_finished(serial) && waited < ANSWER_CYCLES) begin
          @(negedge axi_clk);
          waited++;
        end
      end
    join

    if (!axi_taken(serial)) begin
      fail($sformatf("%s: the master did not take the transfer", what));
    end else begin
      taken_edge = int'((axi_taken_time_of[serial] - raise_time) / (2.0 * period_ns));
      if (taken_edge != 1) begin
        fail($sformatf("%s: the master took the transfer at edge A+%0d, not at A+1", what, taken_edge));
      end
    end

    answered = axi_finished(serial);
    if (!answered) begin
      fail($sformatf("%s: taken by the master at the first axi_clk edge of the core reset, no %s within %0d axi_clk cycles",
                     what, write ? "BVALID" : "RVALID", ANSWER_CYCLES));

      // only the master's own reset ends the transfer
      axi_rst_n = 1'b0;
      #(2.0 * period_ns * AXI_RESET_CYCLES);
      axi_rst_n = 1'b1;
    end
    axi_finish(serial, response, data, dropped);
    if (answered && (response != SLVERR || (!write && data !== 32'h0))) begin
      fail($sformatf("%s: answered %0d with data %h, expected SLVERR", what, response, data));
    end

    // no second answer, and the port works after the reset
    wait_ready();
    cycles(QUIET_CYCLES);
    if (axi_write_answers + axi_read_answers - answers != int'(answered)) begin
      fail($sformatf("%s: the master saw %0d responses to one transfer", what, axi_write_answers + axi_read_answers - answers));
    end
    answers = axi_write_answers + axi_read_answers;
    expect_read(ID, ID_VALUE);
    expect_read(SCRATCH, 32'h0);
    if (axi_write_answers + axi_read_answers - answers != 2) begin
      fail($sformatf("%s: the master saw %0d responses to the two reads after the reset", what, axi_write_answers + axi_read_answers - answers));
    end
  endtask

  // The transfer is offered so that the slave first sees it at axi_clk edge
  // seen after rst_n falls, where edge 0 is the last edge before the fall. One
  // seen at edge -1 is taken at edge 0 and keeps its answer only if the
  // response is on the pins by edge 1.
  task automatic ready_edges(bit write, real phase, int length, int seen, inout int latest_in_reset, inout int first_release, inout int last_release);
    string what;
    realtime start;
    realtime rise_time;
    logic [31:0] written;
    logic [1:0] response;
    logic [1:0] expected;
    logic [31:0] data;
    bit dropped;
    bit rose;
    bit held;
    int serial;
    int rise_edge;
    int release_edge;
    int ready_edge;

    what = $sformatf("%s first seen at axi_clk edge %0d, rst_n falling %.2f axi_clk cycles after edge 0 for %0d cycles", write ? "write" : "read", seen, phase, length);
    axi_ready_delay = 0;
    written = random_bits() | 32'h1;
    @(posedge axi_clk);
    start = $realtime;
    fork
      begin
        #(2.0 * period_ns * (3 + phase));
        rst_n = 1'b0;
        #(period_ns * length);
        rst_n = 1'b1;
      end
      begin
        #(2.0 * period_ns * (seen + 1) + 0.05);
        axi_start(write, SCRATCH, written, 4'hF, serial);
      end

      // first rise, and the fall at the next edge
      begin
        rose = 0;
        for (int edges = 0; edges < 60 && !rose; edges++) begin
          @(posedge axi_clk);
          rise_time = $realtime;
          #0.05;
          rose = write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1);
          ready_edge = axi_core_ready_edges;
        end
        @(posedge axi_clk);
        #0.05;
        held = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1;
      end
    join

    if (!rose) begin
      fail($sformatf("%s: ready never rose", what));
      finish_run();
    end
    if (held) begin
      fail($sformatf("%s: ready still high one axi_clk edge after it rose", what));
    end
    rise_edge = int'((rise_time - start) / (2.0 * period_ns)) - 3;
    release_edge = int'((rise_time - core_release_time) / period_ns) + 1;
    axi_finish(serial, response, data, dropped);
    if (seen <= 2) begin
      if (rise_edge != seen) begin
        fail($sformatf("%s: ready rose at axi_clk edge %0d after rst_n fell, expected %0d", what, rise_edge, seen));
      end
      if (!axi_taken(serial) || axi_taken_time_of[serial] != rise_time + 2.0 * period_ns) begin
        fail($sformatf("%s: not taken at the axi_clk edge after ready rose", what));
      end
      expected = (seen >= 0 || axi_cut_of.exists(serial)) ? SLVERR : OKAY;
      if (response != expected || (!write && data !== 32'h0)) begin
        fail($sformatf("%s: answered %0d with data %h, expected %0d and zero data", what, response, data, expected));
      end
      expect_read(SCRATCH, 32'h0);
    end else begin
      if (ready_edge != 3) begin
        fail($sformatf("%s: ready rose at axi_clk edge %0d after rst_n fell, edge %0d after the release, not at the third axi_clk edge after edge 7",
                       what, rise_edge, release_edge));
      end
      if (response != OKAY || (!write && data !== 32'h0)) begin
        fail($sformatf("%s: answered %0d with data %h after the reset, expected OKAY", what, response, data));
      end
      expect_read(SCRATCH, write ? written : 32'h0);
    end

    if (rise_edge <= 0 || ready_edge == 0) begin
      latest_in_reset = (rise_edge > latest_in_reset) ? rise_edge : latest_in_reset;
    end else begin
      first_release = (release_edge < first_release) ? release_edge : first_release;
      last_release = (release_edge > last_release) ? release_edge : last_release;
    end
    wait_ready();
    cycles(8);
  endtask

  task automatic run_reset_handshake();
    int delays [3] = '{640, 820, 1000};
    int shares [3] = '{20, 50, 90};
    real phases [6] = '{0.02, 0.1, 0.35, 0.6, 0.85, 0.98};
    int round;
    int latest_in_reset;
    int first_release;
    int last_release;
    round = 0;
    foreach (delays[d]) begin
      foreach (shares[s]) begin
        for (int kind = 0; kind < 2; kind++) begin
          reset_in_handshake(kind == 0, delays[d], delays[d] * shares[s] / 100, core_reset_cycles + (round / 2) % 2);
          round++;
        end
      end
    end

    // ready edges around the core reset at several phases of both clocks
    latest_in_reset = -1;
    first_release = 1000;
    last_release = -1;
    foreach (phases[f]) begin
      for (int length = core_reset_cycles; length <= core_reset_cycles + 1; length++) begin
        for (int seen = -1; seen <= 4; seen++) begin
          for (int kind = 0; kind < 2; kind++) begin
            ready_edges(kind == 0, phases[f], length, seen, latest_in_reset, first_release, last_release);
          end
        end
      end
    end
    $display("FIGURE ready_latest_edge_in_reset %0d", latest_in_reset);
    $display("FIGURE ready_clk_edge_after_release_first %0d", first_release);
    $display("FIGURE ready_clk_edge_after_release_last %0d", last_release);
    if (latest_in_reset != 2 || first_release != 12 || last_release != 13) begin
      fail($sformatf("ready rose at axi_clk edge %0d at the latest in the core reset and at clk edges %0d to %0d after the release, expected 2 and 12 to 13",
                     latest_in_reset, first_release, last_release));
    end
  endtask

  // root clock gate
  task automatic wait_gate_closed(int limit = 3000);
    logic [31:0] value;
    int waited;
    waited = 0;
    value = 32'h2;
    while (waited < limit) begin
      read_register(STATUS, value);
      if (value[1] == 1'b0) begin
        break;
      end
      cycles(12);
      waited += 16;
    end
    if (value[1] != 1'b0) begin
      fail($sformatf("root clock gate still enabled with nothing pending, STATUS %h", value));
    end
  endtask

  task automatic measure_latency(int port, int slice, output int latency);
    longint taken;
    int waited;
    wait_taken(port);
    taken = accept_edges[port][$];
    waited = 0;
    while (last_link_edge[slice] <= taken && waited < 40) begin
      cycles(1);
      waited++;
    end
    latency = int'(last_link_edge[slice] - taken);
    if (last_link_edge[slice] <= taken || latency > LATENCY_LIMIT) begin
      fail($sformatf("port %0d to slice %0d: request taken at edge %0d reached the link %0d edges later", port, slice, taken, latency));
    end
  endtask

  task automatic run_idle();
    logic [31:0] value;
    int latency;
    int pair_latency [4];
    logic [39:0] address;

    set_all_latencies(4, 8);
    wait_gate_closed();
    $display("FIGURE idle_start_ns %0d", $time);
    cycles(400);
    $display("FIGURE idle_end_ns %0d", $time);
    read_register(STATUS, value);
    if (value[1] != 1'b0 || value[15:8] != 8'h00) begin
      fail($sformatf("STATUS %h after 400 idle cycles", value));
    end

    // one request into a stopped clock for every slice from every port
    for (int pair = 0; pair < 4; pair++) begin
      pair_latency[pair] = 0;
      for (int side = 0; side < 2; side++) begin
        for (int port = 0; port < PORTS; port++) begin
          int slice;
          int opcode;
          slice = 2 * pair + side;
          wait_gate_closed();
          cycles((pair + side + port) % 6);
          address = place(slice, -1, -1, port);
          opcode = (port == 3) ? 13 : ((side == 1) ? SWAP : READ);
          send(port, address, opcode, {random_bits(), random_bits()});
          measure_latency(port, slice, latency);
          if (latency > pair_latency[pair]) begin
            pair_latency[pair] = latency;
          end
          drain();
        end
      end
      $display("FIGURE idle_latency_pair%0d %0d", pair, pair_latency[pair]);
    end

    // a request in each cycle of the gate's hold after the last response
    for (int delay = 0; delay < 10; delay++) begin
      int slice;
      slice = 7 - (delay % 2);
      drain();
      cycles(delay);
      send(delay % PORTS, place(slice, -1, -1, delay % PORTS), READ, '0);
      measure_latency(delay % PORTS, slice, latency);
    end
    drain();

    // a response held with ready low across the time the gate would close
    wait_gate_closed();
    rsp_ready_percent[2] = 0;
    send(2, place(6, -1, -1, 2), READ, '0);
    wait_taken(2);
    cycles(300);
    if (host_rsp_valid[2] !== 1'b1 || pending.num() != 1) begin
      fail("held response not waiting at host port 2");
    end
    read_register(STATUS, value);
    if (value[1] != 1'b1) begin
      fail($sformatf("root clock gate closed with a response held, STATUS %h", value));
    end
    rsp_ready_percent[2] = 100;
    cycles(100);
    if (pending.num() != 0) begin
      fail("held response not delivered");
    end
    wait_gate_closed();

    // an error from the cube reaches the host
    inject_error(5);
    send(1, place(5, -1, -1, 1), READ, '0);
    drain();

    // a configuration write into a stopped clock
    expect_write(SCRATCH, 32'h600D_CAFE, 4'hF, OKAY);
    expect_read(SCRATCH, 32'h600D_CAFE);
    wait_gate_closed();
    require_exact();
    check_memory();
    check_counters();
  endtask

  // run selection and verdict
  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin
    longint watchdog;
    watchdog = WATCHDOG_CYCLES;
    forever begin
      @(negedge clk);
      if (edge_count > watchdog) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, edge_count));
        finish_run();
      end
    end
  end

  initial begin
    seed_streams();
    model = new();
    failures = 0;
    edge_count = 0;
    axi_edge_count = 0;
    checking = 0;
    replace_offers = 0;
    lane_order_armed = 0;
    last_accept_edge = -1000;
    fresh_count = 1;
    watched_word = '1;
    axi_go = 0;
    axi_busy = 0;
    axi_ready_percent = 100;
    data_delay = 0;
    data_wait = 0;
    axi_request_serial = 0;
    axi_active_serial = 0;
    axi_done_serial = 0;
    axi_write_answers = 0;
    axi_read_answers = 0;
    axi_ready_delay = 0;
    core_reset_edges = 0;
    axi_reset_edges = 0;
    axi_core_edges = 0;
    axi_core_ready_edges = 0;
    axi_core_window = 0;
    axi_ready_was_high = 0;
    axi_reset_since_edge = 1;
    core_ready_known = 0;
    reset_age = 0;
    requests_accepted = 0;
    posted_accepted = 0;
    responses_delivered = 0;
    posted_link_requests = 0;
    unchecked_answers = 0;
    dispatch_count = 0;
    latency_max = 0;
    latency_samples = 0;
    last_link_activity = 0;
    traffic_percent = 0;
    hot_slice = 0;
    workload_tracking = 0;
    workload_stuck = 0;
    workload_backlog = 5;
    workload_hot = -1;
    words_checked = 0;
    skid_logging = 0;
    for (int p = 0; p < PORTS; p++) begin
      driving[p] = 0;
      ready_armed[p] = 0;
      ready_from_script[p] = 0;
      next_tag[p] = 11'(p * 500);
      rsp_ready_percent[p] = 100;
      offered[p] = 0;
      accepted[p] = 0;
      host_req_valid[p] = 1'b0;
      host_req_data[p] = '0;
      host_rsp_ready[p] = 1'b1;
      rsp_was_stalled[p] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      last_link_edge[s] = 0;
      backlog[s] = 0;
      stalls_by_slice[s] = 0;
      for (int v = 0; v < VAULTS; v++) begin
        stalled[s][v] = 0;
      end
    end
    clear_link_state();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;

    // Both resets fall once before the first clock edge. A reset that is low from
    // time 0 never triggers the synchronizers' clear, so from a random start they
    // would hold their power-up value until edge 1.
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    verbose = $test$plusargs("verbose");
    core_reset_cycles = CORE_RESET_CYCLES;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    taken_since_reset = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    cycles(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_ready();
    cycles(4);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "merge": run_merge();
      "replay": run_replay();
      "conflict": run_conflict();
      "backpressure": run_backpressure();
      "config": run_config();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "reset_handshake": run_reset_handshake();
      "idle": run_idle();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("latency: %0d isolated requests, longest %0d cycles", latency_samples, latency_max);
    finish_run();
  end

endmodule
