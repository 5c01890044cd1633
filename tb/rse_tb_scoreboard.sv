module rse_tb_scoreboard;
  import rse_tb_pkg::*;

  localparam int POSTED = 1;
  localparam int DONE = 2;
  localparam int DEAD = 3;
  localparam int FORCED = 4;

  typedef struct {
    logic [63:0] base;
    int          capacity;
    int          ring;
    int          state;
    int          outstanding;
    bit          lenient;
    realtime     last_response;
  } buffer_t;

  typedef struct {
    int tag;
    int status;
    int frame_end;
    int bytes;
    int flags;
  } expected_t;

  buffer_t   buffers[int];
  int        buffer_of_line[longint];
  expected_t expected[64][$];

  logic [255:0] expected_data[longint];
  logic [31:0]  expected_mask[longint];
  logic [31:0]  written[longint];

  bit      flush_window = 1'b0;
  realtime core_reset_time = 0;
  int      completions_checked = 0;
  int      writes_checked = 0;

  // expectations from the case file
  task automatic add_buffer(input logic [127:0] word, input bit forced);
    buffer_t buffer;
    int tag;
    tag = int'(word[95:80]);
    buffer.base = {word[63:6], 6'b0};
    buffer.capacity = 64 * (int'(word[73:64]) + 1);
    buffer.ring = int'(word[101:96]);
    buffer.state = forced ? FORCED : POSTED;
    buffer.outstanding = 0;
    buffer.lenient = 1'b0;
    buffer.last_response = 0;
    if (buffers.exists(tag))
      fail($sformatf("case file reuses tag %0d", tag));
    buffers[tag] = buffer;
    for (int k = 0; k < buffer.capacity / 64; k++)
      buffer_of_line[longint'(buffer.base >> 6) + k] = tag;
  endtask

  task automatic add_segment(input logic [63:0] address, input int seq, input int start, input int length);
    for (int i = 0; i < length; i++) begin
      logic [63:0] byte_address;
      longint word;
      int lane;
      byte_address = address + 64'(i);
      word = longint'(byte_address >> 5);
      lane = int'(byte_address[4:0]);
      if (!expected_mask.exists(word)) begin
        expected_mask[word] = '0;
        expected_data[word] = '0;
      end
      expected_mask[word][lane] = 1'b1;
      expected_data[word][8 * lane +: 8] = payload_byte(seq, start + i);
    end
  endtask

  task automatic expect_completion(input int ring, input int tag, input int status, input int frame_end,
                                   input int bytes, input int flags);
    expected_t entry;
    entry.tag = tag;
    entry.status = status;
    entry.frame_end = frame_end;
    entry.bytes = bytes;
    entry.flags = flags;
    expected[ring].push_back(entry);
  endtask

  // host side
  function automatic int buffer_at(input logic [63:0] address);
    longint line;
    line = longint'(address >> 6);
    if (!buffer_of_line.exists(line))
      return -1;
    return buffer_of_line[line];
  endfunction

  task automatic host_address(input logic [63:0] address, input int length, input realtime first_seen);
    int tag;
    tag = buffer_at(address);
    if (tag < 0) begin
      fail($sformatf("AXI write to %h, which lies in no posted buffer", address));
      return;
    end
    case (buffers[tag].state)
      POSTED:
        buffers[tag].outstanding++;
      DONE:
        fail($sformatf("AXI write to %h after buffer tag %0d completed", address, tag));
      DEAD:
        if (first_seen > core_reset_time + 10.0)
          fail($sformatf("AXI address %h (tag %0d) issued at %0.3f ns after the core reset dropped its buffer",
                         address, tag, first_seen));
      FORCED:
        fail($sformatf("AXI write to %h in the buffer of discarded descriptor tag %0d", address, tag));
      default: ;
    endcase
  endtask

  task automatic host_write(input logic [63:0] address, input logic [255:0] data, input logic [31:0] strobe);
    longint word;
    logic [31:0] allowed;
    logic [31:0] previous;
    word = longint'(address >> 5);
    writes_checked++;
    if (strobe == '0) begin
      if (!flush_window)
        fail($sformatf("AXI beat to %h without strobes outside a core reset flush", address));
      return;
    end
    allowed = expected_mask.exists(word) ? expected_mask[word] : '0;
    previous = written.exists(word) ? written[word] : '0;
    if ((strobe & ~allowed) != '0)
      fail($sformatf("AXI beat to %h strobes bytes %h that no frame puts there (expected %h)",
                     address, strobe & ~allowed, allowed));
    if ((strobe & previous) != '0)
      fail($sformatf("AXI beat to %h writes bytes %h a second time", address, strobe & previous));
    for (int i = 0; i < 32; i++)
      if (strobe[i] && allowed[i] && data[8 * i +: 8] !== expected_data[word][8 * i +: 8])
        fail($sformatf("host byte %h is %h, expected %h", address + 64'(i), data[8 * i +: 8],
                       expected_data[word][8 * i +: 8]));
    written[word] = previous | strobe;
  endtask

  task automatic host_response(input logic [63:0] address);
    int tag;
    tag = buffer_at(address);
    if (tag >= 0 && buffers[tag].state == POSTED) begin
      buffers[tag].outstanding--;
      buffers[tag].last_response = $realtime;
      if (buffers[tag].outstanding < 0)
        fail($sformatf("B response for buffer tag %0d without a write", tag));
    end
  endtask

  // written bytes of a buffer must be exactly [0, bytes)
  task automatic check_coverage(input int tag, input int bytes);
    logic [63:0] base;
    int words;
    int wrong;
    base = buffers[tag].base;
    words = buffers[tag].capacity / 32;
    wrong = 0;
    for (int k = 0; k < words; k++) begin
      longint word;
      logic [31:0] want;
      logic [31:0] have;
      word = longint'(base >> 5) + k;
      for (int i = 0; i < 32; i++)
        want[i] = 32 * k + i < bytes;
      have = written.exists(word) ? written[word] : '0;
      if (have != want) begin
        if (wrong < 4)
          fail($sformatf("buffer tag %0d at %h: bytes written %h, expected %h for %0d bytes", tag,
                         base + 64'(32 * k), have, want, bytes));
        wrong++;
      end
    end
  endtask

  // a finished buffer of another ring whose last B came well before this one's must not still wait
  localparam real ORDER_MARGIN_NS = 10.0;

  task automatic check_order(input int ring, input int tag);
    for (int r = 0; r < 64; r++) begin
      expected_t other;
      int other_tag;
      if (r == ring || expected[r].size() == 0)
        continue;
      other = expected[r][0];
      other_tag = other.tag;
      if (other.status != 0 || other.flags != 0 || other.bytes == 0 || !buffers.exists(other_tag))
        continue;
      if (other.frame_end == 0 && other.bytes != buffers[other_tag].capacity)
        continue;
      if (buffers[other_tag].state != POSTED || buffers[other_tag].lenient || buffers[other_tag].outstanding != 0)
        continue;
      if (bytes_written(other_tag) != other.bytes)
        continue;
      if (buffers[other_tag].last_response + ORDER_MARGIN_NS < buffers[tag].last_response)
        fail($sformatf("ring %0d tag %0d completed before ring %0d tag %0d, whose last B came %0.3f ns earlier",
                       ring, tag, r, other_tag, buffers[tag].last_response - buffers[other_tag].last_response));
    end
  endtask

  task automatic completion(input logic [63:0] message);
    int ring;
    int tag;
    int status;
    int frame_end;
    int bytes;
    expected_t want;
    bit host_error_allowed;
    ring = int'(message[61:56]);
    tag = int'(message[55:40]);
    status = int'(message[39:36]);
    frame_end = int'(message[35]);
    bytes = int'(message[16:0]);

    if (!buffers.exists(tag) || buffers[tag].ring != ring) begin
      fail($sformatf("completion for ring %0d tag %0d, which was never posted on that ring", ring, tag));
      return;
    end
    if (buffers[tag].state == DEAD) begin
      fail($sformatf("completion for ring %0d tag %0d after a core reset dropped it", ring, tag));
      return;
    end
    if (buffers[tag].state != POSTED) begin
      fail($sformatf("completion for ring %0d tag %0d, state %0d", ring, tag, buffers[tag].state));
      return;
    end
    if (expected[ring].size() == 0) begin
      fail($sformatf("unexpected completion ring %0d tag %0d status %0d end %0d bytes %0d", ring, tag, status,
                     frame_end, bytes));
      buffers[tag].state = DONE;
      return;
    end
    want = expected[ring].pop_front();
    completions_checked++;
    if (bytes > 0)
      check_order(ring, tag);
    if (tag != want.tag)
      fail($sformatf("ring %0d completed tag %0d, expected tag %0d next", ring, tag, want.tag));
    host_error_allowed = buffers[tag].lenient || (want.flags & FLAG_HOST_ERROR_ALLOWED) != 0;
    if (status == 4 && host_error_allowed) begin
      if (frame_end != want.frame_end)
        fail($sformatf("ring %0d tag %0d: frame end %0d, expected %0d", ring, tag, frame_end, want.frame_end));
    end else begin
      if (status != want.status || frame_end != want.frame_end)
        fail($sformatf("ring %0d tag %0d: status %0d end %0d, expected status %0d end %0d", ring, tag, status,
                       frame_end, want.status, want.frame_end));
      if ((want.flags & FLAG_BYTES_AT_MOST) != 0 ? bytes > want.bytes : bytes != want.bytes)
        fail($sformatf("ring %0d tag %0d: %0d bytes, expected %s%0d", ring, tag, bytes,
                       (want.flags & FLAG_BYTES_AT_MOST) != 0 ? "at most " : "", want.bytes));
      check_coverage(tag, bytes);
    end
    if (buffers[tag].outstanding != 0)
      fail($sformatf("ring %0d tag %0d completed with %0d writes still owed a B response", ring, tag,
                     buffers[tag].outstanding));
    buffers[tag].state = DONE;
  endtask

  // resets
  task automatic core_reset();
    for (int r = 0; r < 64; r++)
      expected[r].delete();
    foreach (buffers[tag])
      if (buffers[tag].state == POSTED)
        buffers[tag].state = DEAD;
    core_reset_time = $realtime;
    flush_window = 1'b1;
  endtask

  task automatic host_reset();
    foreach (buffers[tag])
      if (buffers[tag].state == POSTED) begin
        buffers[tag].lenient = 1'b1;
        buffers[tag].outstanding = 0;
      end
  endtask

  task automatic flush_over();
    flush_window = 1'b0;
  endtask

  function automatic bit quiet();
    for (int r = 0; r < 64; r++)
      if (expected[r].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int bytes_written(input int tag);
    int count;
    count = 0;
    if (!buffers.exists(tag))
      return 0;
    for (int k = 0; k < buffers[tag].capacity / 32; k++) begin
      longint word;
      word = longint'(buffers[tag].base >> 5) + k;
      if (written.exists(word))
        count += $countones(written[word]);
    end
    return count;
  endfunction

  task automatic report_pending();
    for (int r = 0; r < 64; r++)
      if (expected[r].size() > 0)
        note($sformatf("ring %0d still expects %0d completions, next tag %0d status %0d bytes %0d (%0d written)", r,
                       expected[r].size(), expected[r][0].tag, expected[r][0].status, expected[r][0].bytes,
                       bytes_written(expected[r][0].tag)));
  endtask

endmodule
