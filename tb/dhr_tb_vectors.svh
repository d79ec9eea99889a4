// ----------------------------------------------------------------------------
// dhr_tb_vectors.svh : vector files, heap image and heap versions
// ----------------------------------------------------------------------------

localparam int MAX_SEGMENTS = 512;
localparam int MAX_BEATS    = 8192;
localparam int MAX_DRAWS    = 4096;
localparam int MAX_BINDINGS = 8192;
localparam int MAX_EXPECTS  = 8192;
localparam int MAX_NOTIFIES = 256;

localparam int  FLAG_DYNAMIC     = 1;
localparam int  FLAG_OVERLAP     = 2;
localparam int  FLAG_MEASURE     = 4;
localparam int  FLAG_BOUNDARY    = 8;
localparam int  FLAG_CHOICE      = 16;
localparam int  FLAG_ALTERNATIVE = 32;

localparam int  KNOB_RANDOM     = 0;
localparam int  KNOB_FIXED      = 1;
localparam int  KNOB_LONG_FIXED = 2;
localparam int  KNOB_SLOW_TABLE = 3;

localparam longint POISON_FIRST = 64'h1000;
localparam longint POISON_LINES = 16;
localparam longint NEVER        = 64'h7FFF_FFFF_FFFF_FFFF;

logic [31:0]  index_mem    [0:4];
logic [447:0] segment_mem  [0:MAX_SEGMENTS-1];
logic [159:0] beat_mem     [0:MAX_BEATS-1];
logic [63:0]  binding_mem  [0:MAX_BINDINGS-1];
logic [63:0]  expect_mem   [0:MAX_EXPECTS-1];
longint       expect_time  [0:MAX_EXPECTS-1];
logic [95:0]  notify_mem   [0:MAX_NOTIFIES-1];
logic [255:0] heap_image   [0:1023];

int segment_count;
int beat_count;
int binding_total;
int expect_total;
int notify_count;
int draw_total;
int draw_first_beat [0:MAX_DRAWS-1];
int draw_number     [0:MAX_DRAWS-1];
int draw_bindings   [0:MAX_DRAWS-1];
longint header_time [0:MAX_DRAWS-1];

// ----------------------------------------------------------------------------
// Segment fields
// ----------------------------------------------------------------------------

function automatic int seg_first_draw(int s);     return int'(segment_mem[s][15:0]);     endfunction
function automatic int seg_draws(int s);          return int'(segment_mem[s][31:16]);    endfunction
function automatic int seg_first_binding(int s);  return int'(segment_mem[s][63:32]);    endfunction
function automatic int seg_bindings(int s);       return int'(segment_mem[s][95:64]);    endfunction
function automatic int seg_first_expect(int s);   return int'(segment_mem[s][127:96]);   endfunction
function automatic int seg_expects(int s);        return int'(segment_mem[s][159:128]);  endfunction
function automatic logic [39:0] seg_heap_base(int s); return segment_mem[s][199:160];   endfunction
function automatic int seg_credits(int s);        return int'(segment_mem[s][205:200]);  endfunction
function automatic bit seg_dedupe(int s);         return segment_mem[s][206];            endfunction
function automatic bit seg_reset(int s);          return segment_mem[s][207];            endfunction
function automatic int seg_knob(int s);           return int'(segment_mem[s][215:208]);  endfunction
function automatic int seg_flags(int s);          return int'(segment_mem[s][223:216]);  endfunction
function automatic logic [13:0] seg_root(int s, int r); return segment_mem[s][224 + 14 * r +: 14]; endfunction

// ----------------------------------------------------------------------------
// Binding and expected-update fields
// ----------------------------------------------------------------------------

function automatic longint bind_line(int b);   return longint'(binding_mem[b][34:0]);  endfunction
function automatic int bind_slot(int b);       return int'(binding_mem[b][40:35]);     endfunction
function automatic int bind_stage(int b);      return int'(binding_mem[b][42:41]);     endfunction
function automatic bit bind_dedupe(int b);     return binding_mem[b][45];              endfunction
function automatic int bind_draw(int b);       return int'(binding_mem[b][63:48]);     endfunction

function automatic longint expect_line(int e);  return longint'(expect_mem[e][34:0]);  endfunction
function automatic bit expect_zero(int e);      return expect_mem[e][35];              endfunction
function automatic int expect_slot(int e);      return int'(expect_mem[e][41:36]);     endfunction
function automatic int expect_stage(int e);     return int'(expect_mem[e][43:42]);     endfunction
function automatic int expect_binding(int e);   return int'(expect_mem[e][63:44]);     endfunction

// ----------------------------------------------------------------------------
// Loading
// ----------------------------------------------------------------------------

task automatic load_vectors(string name);
    string prefix;
    int    draw;
    int    number;
    prefix = {"tests/cases/", name};
    $readmemh("tests/cases/heap.mem", heap_image);
    $readmemh({prefix, "_index.mem"}, index_mem);
    segment_count = int'(index_mem[0]);
    beat_count    = int'(index_mem[1]);
    binding_total = int'(index_mem[2]);
    expect_total  = int'(index_mem[3]);
    notify_count  = int'(index_mem[4]);
    if (segment_count == 0 || segment_count > MAX_SEGMENTS || beat_count > MAX_BEATS
        || binding_total > MAX_BINDINGS || expect_total > MAX_EXPECTS || notify_count > MAX_NOTIFIES) begin
        $display("BENCH FAIL: vector files of run %s missing or too large", name);
        $finish;
    end
    $readmemh({prefix, "_segments.mem"}, segment_mem);
    $readmemh({prefix, "_draws.mem"}, beat_mem);
    if (binding_total > 0)
        $readmemh({prefix, "_bindings.mem"}, binding_mem);
    if (expect_total > 0)
        $readmemh({prefix, "_expect.mem"}, expect_mem);
    if (notify_count > 0)
        $readmemh({prefix, "_notify.mem"}, notify_mem);

    draw = 0;
    for (int b = 0; b < beat_count; b++) begin
        if (beat_mem[b][144]) begin
            draw_first_beat[draw] = b;
            draw_bindings[draw]   = int'(beat_mem[b][158:148]);
            header_time[draw]     = -1;
            draw++;
        end
    end
    draw_total = draw;

    // Number of each draw's first binding, counted from the last core reset
    for (int s = 0; s < segment_count; s++) begin
        if (s == 0 || seg_reset(s))
            number = 0;
        for (int k = seg_first_draw(s); k < seg_first_draw(s) + seg_draws(s); k++) begin
            draw_number[k] = number;
            number += draw_bindings[k];
        end
    end
endtask

// ----------------------------------------------------------------------------
// Heap image served by the L2 model
// ----------------------------------------------------------------------------

function automatic bit poison_line(longint line);
    return line >= POISON_FIRST && line < POISON_FIRST + POISON_LINES;
endfunction

function automatic logic [1:0] poison_response(longint line);
    return line[0] ? 2'd3 : 2'd2;
endfunction

function automatic logic [255:0] heap_data(longint line, int version);
    logic [255:0]    base;
    longint unsigned mix;
    logic [31:0]     salt;
    base = heap_image[((version & 1) * 512) + int'(line & 511)];
    mix  = (longint'(unsigned'(line)) >> 9) * 64'h9E3779B1 + longint'(version >> 1) * 64'h85EBCA77;
    salt = mix[31:0];
    return base ^ {8{salt}};
endfunction

function automatic logic [255:0] torn_data(longint line);
    return heap_data(line, 0) ^ {8{32'hA5C3_0F96}};
endfunction

// ----------------------------------------------------------------------------
// Heap writes seen by the copy-engine model
// ----------------------------------------------------------------------------

longint write_first_line [$];
longint write_last_line  [$];
longint write_start      [$];
longint write_end        [$];
int     open_write       [0:7];

function automatic bit write_covers(int w, longint line);
    return line >= write_first_line[w] && line <= write_last_line[w];
endfunction

function automatic int version_at(longint line, longint edge_time);
    int v = 0;
    foreach (write_start[w])
        if (write_covers(w, line) && write_end[w] < edge_time)
            v++;
    return v;
endfunction

function automatic int version_required(longint line, longint header);
    int v = 0;
    foreach (write_start[w])
        if (write_covers(w, line) && write_start[w] <= header)
            v++;
    return v;
endfunction

// A read accepted at or before an end edge whose beat is offered after the
// start edge returns a torn line
function automatic bit read_is_torn(longint line, longint address_edge, longint data_edge);
    foreach (write_start[w])
        if (write_covers(w, line) && write_start[w] < data_edge && address_edge <= write_end[w])
            return 1;
    return 0;
endfunction
