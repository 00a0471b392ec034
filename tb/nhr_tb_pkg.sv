// Resolver testbench model
package nhr_tb_pkg;

  localparam int PORTS = 8;
  localparam int SLICES = 8;

  localparam logic [3:0] HIT = 4'd0;
  localparam logic [3:0] MISS = 4'd1;
  localparam logic [3:0] DEPTH_ERROR = 4'd2;
  localparam logic [3:0] KIND_ERROR = 4'd3;

  localparam logic [3:0] LABEL = 4'd1;
  localparam logic [3:0] ENCAP = 4'd2;
  localparam logic [3:0] ECMP = 4'd3;
  localparam logic [3:0] ADJACENCY = 4'd4;

  // A core reset acts through a synchronizer and a pipelined reset tree, so the
  // bench allows this many edges after rst_n falls before it judges the ports.
  localparam int RESET_SLACK = 8;

  typedef struct {
    int unsigned version;
    logic [63:0] word;
  } revision_t;

  typedef struct {
    logic [31:0] head;
    longint accepted;
    int unsigned floor_version;
  } pending_t;

  // run state
  int error_count = 0;
  longint cycle = 0;

  // table memory settings
  int table_latency = 30;
  int table_jitter = 0;
  int credit_delay = 32;
  int table_credits = 32;

  // report one failure
  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
  endfunction

  // Functions and tasks stay out of line where Verilator allows it, because
  // inlining every call of the test sequence makes the model too large to compile.

  // hash from the interface page
  function automatic logic [31:0] mix(input logic [31:0] x);
    /*verilator no_inline_task*/
    logic [31:0] s1;
    logic [31:0] s2;
    logic [31:0] s3;
    s1 = x ^ (x >> 16);
    s2 = s1 ^ (s1 << 5);
    s3 = s2 ^ (s2 >> 11);
    return s3 ^ (s3 << 7);
  endfunction

  // inverse of mix, one shift step undone at a time
  function automatic logic [31:0] unmix(input logic [31:0] hashed);
    /*verilator no_inline_task*/
    logic [31:0] s1;
    logic [31:0] s2;
    logic [31:0] s3;
    s3 = hashed;
    for (int i = 0; i < 5; i++) begin
      s3 = hashed ^ (s3 << 7);
    end
    s2 = s3;
    for (int i = 0; i < 3; i++) begin
      s2 = s3 ^ (s2 >> 11);
    end
    s1 = s2;
    for (int i = 0; i < 7; i++) begin
      s1 = s2 ^ (s1 << 5);
    end
    return s1 ^ (s1 >> 16);
  endfunction

  function automatic int home_of(input logic [31:0] head);
    /*verilator no_inline_task*/
    logic [31:0] hashed;
    hashed = mix(head);
    return int'(hashed[2:0]);
  endfunction

  function automatic int set_of(input logic [31:0] head);
    /*verilator no_inline_task*/
    logic [31:0] hashed;
    hashed = mix(head);
    return int'(hashed[10:3]);
  endfunction

  function automatic int bucket_of(input logic [31:0] address);
    /*verilator no_inline_task*/
    logic [31:0] hashed;
    hashed = mix(address);
    return int'(hashed[19:11]);
  endfunction

  function automatic string status_name(input logic [3:0] status);
    /*verilator no_inline_task*/
    case (status)
      HIT: return "HIT";
      MISS: return "MISS";
      DEPTH_ERROR: return "DEPTH_ERROR";
      KIND_ERROR: return "KIND_ERROR";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string flat_text(input logic [63:0] flat);
    /*verilator no_inline_task*/
    if (flat[63:60] == MISS) begin
      return $sformatf("result %015h", flat[59:0]);
    end
    return status_name(flat[63:60]);
  endfunction

  // change an element's result fields so that every chain through it flattens differently
  function automatic logic [63:0] bumped(input logic [63:0] word);
    /*verilator no_inline_task*/
    logic [63:0] next_word;
    logic [15:0] change;
    next_word = word;
    change = 16'($urandom_range(65535, 1));
    case (word[63:60])
      LABEL: next_word[45:32] = word[45:32] ^ (change[13:0] | 14'd1);
      ENCAP: next_word[45:32] = word[45:32] ^ (change[13:0] | 14'd1);
      ECMP: next_word[39:32] = word[39:32] ^ (change[7:0] | 8'd1);
      ADJACENCY: begin
        next_word[47:32] = word[47:32] ^ change;
        next_word[55:48] = 8'($urandom);
      end
      default: next_word[59:32] = 28'($urandom);
    endcase
    return next_word;
  endfunction

  // the forwarding table, every revision of every element
  class chain_table;
    revision_t history [logic [31:0]][$];
    int unsigned version;
    logic [31:0] image_base;
    bit is_head [logic [31:0]];
    int head_reads [logic [31:0]];
    bit walked [logic [31:0]];
    int head_read_count;
    int table_reads;
    int stray_reads;
    logic [31:0] adjacency_pool [$];
    logic [31:0] ecmp_pool [$];
    logic [31:0] encap_pool [$];
    int set_use [SLICES][256];

    function new();
      version = 0;
      image_base = '0;
      head_read_count = 0;
      table_reads = 0;
      stray_reads = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < 256; set++) begin
          set_use[s][set] = 0;
        end
      end
    endfunction

    function bit exists(input logic [31:0] address);
      return history.exists(address);
    endfunction

    // write an element that no walk has read yet
    function void create(input logic [31:0] address, input logic [63:0] word);
      revision_t revision;
      revision.version = version;
      revision.word = word;
      history[address].delete();
      history[address].push_back(revision);
    endfunction

    // write a new revision of an element
    function int unsigned write(input logic [31:0] address, input logic [63:0] word);
      revision_t revision;
      version++;
      revision.version = version;
      revision.word = word;
      history[address].push_back(revision);
      return version;
    endfunction

    // An element created after a version still reads as its first word there,
    // because no walk can have read it before it existed.
    function logic [63:0] word_at(input logic [31:0] address, input int unsigned at_version);
      logic [63:0] word;
      int last;
      if (!history.exists(address)) begin
        return 64'd0;
      end
      last = history[address].size() - 1;
      word = history[address][0].word;
      for (int i = 1; i <= last; i++) begin
        if (history[address][i].version <= at_version) begin
          word = history[address][i].word;
        end
      end
      return word;
    endfunction

    function logic [63:0] current_word(input logic [31:0] address);
      return word_at(address, version);
    endfunction

    // flatten a chain, {status, result} with MISS for a complete chain
    function logic [63:0] flatten(input logic [31:0] head, input int unsigned at_version);
      logic [59:0] result;
      logic [31:0] address;
      logic [63:0] word;
      result = '0;
      address = head;
      for (int level = 0; level < 4; level++) begin
        word = word_at(address, at_version);
        case (word[63:60])
          LABEL: result[21:8] = word[45:32];
          ENCAP: result[35:22] = word[45:32];
          ECMP: result[7:0] = word[39:32];
          ADJACENCY: begin
            result[51:36] = word[47:32];
            result[59:52] = word[55:48];
            return {MISS, result};
          end
          default: return {KIND_ERROR, 60'd0};
        endcase
        address = word[31:0];
      end
      return {DEPTH_ERROR, 60'd0};
    endfunction

    function void add_head(input logic [31:0] head);
      is_head[head] = 1'b1;
      walked[head] = 1'b0;
    endfunction

    // record a read at the table port
    function void note_read(input logic [31:0] address, input longint now);
      table_reads++;
      if (!history.exists(address)) begin
        stray_reads++;
        if (stray_reads <= 4) begin
          $display("[%0d] table read outside the image, element %08h", now, address);
        end
      end
      if (is_head.exists(address)) begin
        head_read_count++;
        walked[address] = 1'b1;
        if (head_reads.exists(address)) begin
          head_reads[address]++;
        end else begin
          head_reads[address] = 1;
        end
      end
    endfunction

    function int reads_of(input logic [31:0] head);
      if (head_reads.exists(head)) begin
        return head_reads[head];
      end
      return 0;
    endfunction

    function int heads_walked();
      return head_reads.num();
    endfunction

    function bit has_walked(input logic [31:0] head);
      return walked.exists(head) && walked[head];
    endfunction

    // every head of a slice, or of all slices, must walk before it hits again
    function void forget_walks(input int slice);
      foreach (walked[head]) begin
        if (slice < 0 || home_of(head) == slice) begin
          walked[head] = 1'b0;
        end
      end
    endfunction

    function void forget_head(input logic [31:0] head);
      walked[head] = 1'b0;
    endfunction

    // building the table

    // Element addresses are spread over a table of 2^28 words, because the bucket
    // hash of a compact table uses only a few of the 512 buckets.
    function logic [31:0] fresh_address();
      logic [31:0] address;
      do begin
        address = 32'($urandom_range(32'h0FFF_FFFF, 32'h0000_1000));
      end while (exists(address));
      return address;
    endfunction

    // Adjacency elements point at an address outside the image, so a walk that
    // reads past the end of a chain is caught.
    function logic [63:0] element_word(input logic [3:0] kind, input logic [31:0] next_address);
      logic [63:0] word;
      word[63:60] = kind;
      word[59:32] = 28'($urandom);
      if (kind == ADJACENCY) begin
        word[31:0] = 32'hF000_0000 | 32'($urandom_range(65535, 0));
      end else begin
        word[31:0] = next_address;
      end
      return word;
    endfunction

    function logic [31:0] new_element(input logic [3:0] kind, input logic [31:0] next_address);
      logic [31:0] address;
      address = fresh_address();
      create(address, element_word(kind, next_address));
      return address;
    endfunction

    function logic [31:0] random_adjacency();
      return adjacency_pool[$urandom_range(adjacency_pool.size() - 1, 0)];
    endfunction

    function logic [31:0] random_ecmp();
      return ecmp_pool[$urandom_range(ecmp_pool.size() - 1, 0)];
    endfunction

    function logic [31:0] random_encap();
      return encap_pool[$urandom_range(encap_pool.size() - 1, 0)];
    endfunction

    // the first set of a slice that no head uses
    function int unused_set(input int slice);
      for (int set = 0; set < 256; set++) begin
        if (set_use[slice][set] == 0) begin
          return set;
        end
      end
      return 0;
    endfunction

    function void build_pools(input int adjacencies, input int ecmps, input int encaps);
      for (int i = 0; i < adjacencies; i++) begin
        adjacency_pool.push_back(new_element(ADJACENCY, 32'd0));
      end
      for (int i = 0; i < ecmps; i++) begin
        ecmp_pool.push_back(new_element(ECMP, random_adjacency()));
      end
      for (int i = 0; i < encaps; i++) begin
        encap_pool.push_back(new_element(ENCAP, random_ecmp()));
      end
    endfunction

    // depths of the workload's chains, 2.7 elements on average
    function int pick_depth();
      int draw;
      draw = $urandom_range(99, 0);
      if (draw < 10) begin
        return 1;
      end
      if (draw < 40) begin
        return 2;
      end
      if (draw < 80) begin
        return 3;
      end
      return 4;
    endfunction

    // find an unused head address homed in a slice, in a given set (or -1 for
    // any set, -2 for a set no other head of the slice uses)
    function logic [31:0] find_head(input int slice, input int set);
      logic [31:0] address;
      int found_set;
      if (set == -2 && set_use[slice][unused_set(slice)] != 0) begin
        fail($sformatf("bench: every set of slice %0d holds a head already", slice));
        set = -1;
      end
      forever begin
        address = fresh_address();
        if (home_of(address) != slice) begin
          continue;
        end
        found_set = set_of(address);
        if (set == -2 && set_use[slice][found_set] != 0) begin
          continue;
        end
        if (set >= 0 && found_set != set) begin
          continue;
        end
        set_use[slice][found_set]++;
        return address;
      end
    endfunction

    // write a head element whose chain has the given depth through the pools
    function void chain_head(input logic [31:0] head, input int depth);
      logic [3:0] kind;
      case (depth)
        1: create(head, element_word(ADJACENCY, 32'd0));
        2: begin
          kind = 4'($urandom_range(3, 1));
          create(head, element_word(kind, random_adjacency()));
        end
        3: begin
          kind = 4'($urandom_range(2, 1));
          create(head, element_word(kind, random_ecmp()));
        end
        default: create(head, element_word(LABEL, random_encap()));
      endcase
      add_head(head);
    endfunction

    function logic [31:0] make_head(input int slice, input int depth, input int set);
      logic [31:0] head;
      head = find_head(slice, set);
      chain_head(head, depth);
      return head;
    endfunction

    // head whose chain is given, element by element
    function logic [31:0] head_to(input int slice, input logic [3:0] kind, input logic [31:0] next_address);
      logic [31:0] head;
      head = find_head(slice, -2);
      create(head, element_word(kind, next_address));
      add_head(head);
      return head;
    endfunction

    // find an element address whose bucket is given
    function logic [31:0] element_in_bucket(input int bucket, input logic [3:0] kind, input logic [31:0] next_address);
      logic [31:0] address;
      forever begin
        address = fresh_address();
        if (bucket_of(address) == bucket) begin
          create(address, element_word(kind, next_address));
          return address;
        end
      end
    endfunction

    // find a head homed in a slice whose own bucket is given
    function logic [31:0] head_in_bucket(input int slice, input int bucket, input logic [3:0] kind,
                                         input logic [31:0] next_address);
      logic [31:0] address;
      forever begin
        address = find_head(slice, -2);
        if (bucket_of(address) == bucket) begin
          create(address, element_word(kind, next_address));
          add_head(address);
          return address;
        end
        set_use[slice][set_of(address)]--;
      end
    endfunction

    // An address whose hash has the given home slice, set and bucket, which the
    // hash defines together, so the sweeps can place every entry exactly.
    function logic [31:0] hashed_address(input int slice, input int set, input int bucket);
      logic [31:0] address;
      logic [31:0] hashed;
      forever begin
        hashed = {12'($urandom), 9'(bucket), 8'(set), 3'(slice)};
        address = unmix(hashed);
        if (mix(address) != hashed) begin
          fail($sformatf("bench: unmix(%08h) does not invert mix", hashed));
        end
        if (address >= 32'h0000_1000 && address[31:28] != 4'hF && !exists(address)) begin
          return address;
        end
      end
    endfunction

    // One-element head, an adjacency, placed by slice, set and its own bucket. The
    // sweeps flush these heads before other heads are used, so they take no set.
    function logic [31:0] placed_head(input int slice, input int set, input int bucket);
      logic [31:0] head;
      head = hashed_address(slice, set, bucket);
      create(head, element_word(ADJACENCY, 32'd0));
      add_head(head);
      return head;
    endfunction

    // head whose own element has an unknown kind or that starts a given chain
    function logic [31:0] head_word(input int slice, input logic [63:0] word);
      logic [31:0] head;
      head = find_head(slice, -2);
      create(head, word);
      add_head(head);
      return head;
    endfunction
  endclass

  chain_table chains = new();

  // requests in flight and the checks on their responses
  class scoreboard;
    pending_t outstanding [logic [18:0]];
    longint accepted_total;
    longint responses_total;
    longint status_count [4];
    longint window_start;
    longint window_end;
    longint window_responses;
    longint window_misses;
    longint window_accepted;
    int max_hit_latency;
    int slice_max_hit_latency [SLICES];
    int max_miss_latency;
    int hit_latency_limit;
    int latency_bound [logic [31:0]];
    longint lost_in_reset;
    longint slice_responses [SLICES];
    longint slice_last_miss [SLICES];
    longint first_accept_cycle;
    bit must_hit [logic [31:0]];
    int watch_responses [logic [31:0]];
    int watch_misses [logic [31:0]];

    function new();
      accepted_total = 0;
      responses_total = 0;
      window_start = -1;
      window_end = -1;
      window_responses = 0;
      window_misses = 0;
      window_accepted = 0;
      max_hit_latency = 0;
      max_miss_latency = 0;
      hit_latency_limit = 0;
      lost_in_reset = 0;
      first_accept_cycle = 0;
      for (int i = 0; i < 4; i++) begin
        status_count[i] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        slice_responses[s] = 0;
        slice_last_miss[s] = 0;
        slice_max_hit_latency[s] = 0;
      end
    endfunction

    function int pending();
      return outstanding.num();
    endfunction

    // head of an outstanding request, or zero
    function logic [31:0] head_of(input int port, input logic [15:0] tag);
      logic [18:0] key;
      key = {3'(port), tag};
      if (outstanding.exists(key)) begin
        return outstanding[key].head;
      end
      return '0;
    endfunction

    // record an accepted request
    function void accept(input int port, input logic [15:0] tag, input logic [31:0] head, input longint now,
                         input int unsigned floor_version);
      pending_t entry;
      logic [18:0] key;
      key = {3'(port), tag};
      if (outstanding.exists(key)) begin
        fail($sformatf("port %0d: bench reused tag %04h", port, tag));
      end
      entry.head = head;
      entry.accepted = now;
      entry.floor_version = floor_version;
      outstanding[key] = entry;
      accepted_total++;
      if (now >= window_start && now < window_end) begin
        window_accepted++;
      end
      if (first_accept_cycle == 0) begin
        first_accept_cycle = now;
      end
    endfunction

    // Check one response against the table's history. Latency counts from the
    // edge that takes the request to the edge that raises pipe_rsp_valid, as the
    // plan counts its edges.
    function void respond(input int port, input logic [15:0] tag, input logic [3:0] status, input logic [59:0] result,
                          input longint shown, input longint now);
      pending_t entry;
      logic [18:0] key;
      logic [63:0] flat;
      int latency;
      int slice;
      bit matched;

      key = {3'(port), tag};
      if (!outstanding.exists(key)) begin
        fail($sformatf("port %0d: response tag %04h matches no outstanding request (%s)", port, tag,
                       status_name(status)));
        return;
      end
      entry = outstanding[key];
      outstanding.delete(key);
      latency = int'(shown - 1 - entry.accepted);
      slice = home_of(entry.head);
      responses_total++;
      slice_responses[slice]++;
      if (status <= KIND_ERROR) begin
        status_count[status]++;
      end
      if (status == MISS) begin
        slice_last_miss[slice] = now;
      end
      if (watch_responses.exists(entry.head)) begin
        watch_responses[entry.head]++;
        if (status == MISS) begin
          watch_misses[entry.head]++;
        end
      end
      if (now >= window_start && now < window_end) begin
        window_responses++;
        if (status == MISS) begin
          window_misses++;
        end
      end

      // compare with every table version the response may reflect
      matched = 1'b0;
      flat = '0;
      if (status <= KIND_ERROR) begin
        for (longint v = longint'(chains.version); v >= longint'(entry.floor_version) && !matched; v--) begin
          flat = chains.flatten(entry.head, 32'(v));
          if (status == HIT || status == MISS) begin
            matched = flat[63:60] == MISS && flat[59:0] == result;
          end else begin
            matched = flat[63:60] == status && result == '0;
          end
        end
      end
      if (!matched) begin
        fail($sformatf("port %0d tag %04h head %08h accepted at %0d: seen %s %015h, expected %s (oldest allowed %s)",
                       port, tag, entry.head, entry.accepted, status_name(status), result,
                       flat_text(chains.flatten(entry.head, chains.version)),
                       flat_text(chains.flatten(entry.head, entry.floor_version))));
      end

      // a cached entry that nothing cleared or evicted must hit
      if (must_hit.exists(entry.head) && status != HIT) begin
        fail($sformatf("port %0d tag %04h head %08h: %s, but its entry should still be cached", port, tag, entry.head,
                       status_name(status)));
      end

      // hits need a walk, and are quick when uncongested
      if (status == HIT) begin
        if (!chains.has_walked(entry.head)) begin
          fail($sformatf("port %0d tag %04h head %08h: HIT although no walk read the head since the last reset or flush",
                         
                         port, tag, entry.head));
        end
        if (latency > max_hit_latency) begin
          max_hit_latency = latency;
        end
        if (latency > slice_max_hit_latency[slice]) begin
          slice_max_hit_latency[slice] = latency;
        end
        if (hit_latency_limit > 0 && latency > hit_latency_limit) begin
          fail($sformatf("port %0d tag %04h head %08h: HIT after %0d cycles, limit %0d", port, tag, entry.head,
                         latency, hit_latency_limit));
        end
      end else if (latency > max_miss_latency) begin
        max_miss_latency = latency;
      end
      if (latency_bound.exists(entry.head) && latency > latency_bound[entry.head]) begin
        fail($sformatf("port %0d tag %04h head %08h: %s after %0d cycles, bound %0d", port, tag, entry.head,
                       status_name(status), latency, latency_bound[entry.head]));
      end
    endfunction

    // drop what a core reset loses
    function void purge();
      lost_in_reset += outstanding.num();
      outstanding.delete();
      first_accept_cycle = 0;
    endfunction

    function void report();
      int shown;
      shown = 0;
      foreach (outstanding[key]) begin
        if (shown < 8) begin
          $display("  outstanding: port %0d tag %04h head %08h accepted at %0d, expected %s", key[18:16], key[15:0],
                   outstanding[key].head, outstanding[key].accepted,
                   flat_text(chains.flatten(outstanding[key].head, chains.version)));
        end
        shown++;
      end
      $display("  %0d requests without a response", shown);
    endfunction

    function void open_window(input longint start, input longint length);
      window_start = start;
      window_end = start + length;
      window_responses = 0;
      window_misses = 0;
      window_accepted = 0;
    endfunction

    function real window_rate(input real period);
      return real'(window_responses) / (real'(window_end - window_start) * period);
    endfunction

    function real window_miss_pct();
      if (window_responses == 0) begin
        return 0.0;
      end
      return 100.0 * real'(window_misses) / real'(window_responses);
    endfunction

    function longint other_responses(input int slice);
      longint total;
      total = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (s != slice) begin
          total += slice_responses[s];
        end
      end
      return total;
    endfunction
  endclass

  scoreboard board = new();

endpackage
