// Pixel-side traffic for the testbench

package dpb_traffic;
  import dpb_model::*;

  typedef struct {
    ref_request_t request;
    bit [11:0]    reserved;
    bit           probe;
    longint       not_before;
    int           tag;
  } ref_item_t;

  typedef struct {
    bit [255:0] data;
    bit [3:0]   slot;
    bit [7:0]   mb_x;
    bit [7:0]   mb_y;
    bit         kind;
    bit         last;
    longint     not_before;
    int         tag;
  } rec_item_t;

  // A read with align set waits for the matching write's last beat
  typedef struct {
    bit [7:0] column;
    longint   not_before;
    int       tag;
    bit       align;
  } column_item_t;

  typedef struct {
    bit [7:0]   column;
    bit [239:0] data;
    bit         last;
    longint     not_before;
    int         tag;
  } dbk_item_t;

  class north_traffic;
    dpb_reference model;

    // transfers waiting for their port
    ref_item_t    ref_queue [$];
    rec_item_t    rec_queue [$];
    column_item_t ngb_queue [$];
    column_item_t dbk_rd_queue [$];
    dbk_item_t    dbk_wr_queue [$];

    // macroblock completion
    int     mb_pending [int];
    longint mb_done_cycle [int];
    bit [7:0] next_id;

    function new(dpb_reference reference);
      model = reference;
    endfunction

    function bit chance(int percent);
      return int'($urandom_range(99)) < percent;
    endfunction

    function void mb_complete(int tag, longint cycle);
      if (tag < 0) begin
        return;
      end
      mb_pending[tag]--;
      if (mb_pending[tag] == 0) begin
        mb_done_cycle[tag] = cycle;
      end
    endfunction

    function void mb_expect(int tag, int count);
      if (tag < 0) begin
        return;
      end
      if (!mb_pending.exists(tag)) begin
        mb_pending[tag] = 0;
      end
      mb_pending[tag] += count;
    endfunction

    function bit mb_done(int tag);
      return mb_done_cycle.exists(tag);
    endfunction

    // Slot placement: planes 32 MB apart, 10-bit planes above address bit 38
    function slot_config_t make_slot(int slot, int width_mbs, int height_mbs, bit chroma422, bit bit10,
                                               int extra_pitch);
      slot_config_t config_value;
      config_value.luma_base = (bit10 ? 26'h100_0000 : 26'h0) | 26'(slot << 12);
      config_value.chroma_base = config_value.luma_base + 26'h800;
      config_value.pitch = 8'((width_mbs + 63) / 64 + extra_pitch);
      config_value.width_mbs = 9'(width_mbs);
      config_value.height_mbs = 8'(height_mbs);
      config_value.chroma422 = chroma422;
      config_value.bit10 = bit10;
      return config_value;
    endfunction

    function bit [15:0] pixel_value(int slot, int mb_x, int mb_y, int beat, int lane, int salt);
      bit [63:0] hash;
      hash = mix64({16'(salt), 4'(slot), 8'(mb_x), 8'(mb_y), 8'(beat), 8'(lane), 12'h3C5});
      return hash[15:0];
    endfunction

    function int new_id();
      next_id++;
      return next_id;
    endfunction

    function void push_reference(int slot, bit plane, int x, int y, int width, int height, bit probe, int tag,
                                input longint not_before = 0);
      ref_item_t item;
      item.request.slot = 4'(slot);
      item.request.plane = plane;
      item.request.x = x;
      item.request.y = y;
      item.request.width = width;
      item.request.height = height;
      item.request.id = 8'(new_id());
      item.reserved = 12'($urandom);
      item.probe = probe;
      item.not_before = not_before;
      item.tag = tag;
      ref_queue.push_back(item);
      mb_expect(tag, 1);
    endfunction

    // Queue one macroblock with its salt, so that a resent one is identical
    function void push_macroblock(int slot, int mb_x, int mb_y, int salt, int tag, longint not_before,
                                            bit front);
      rec_item_t items [$];
      int beats;
      beats = model.slots[slot].chroma422 ? 34 : 26;
      for (int b = 0; b < beats; b++) begin
        rec_item_t item;
        for (int i = 0; i < 16; i++) begin
          item.data[16*i +: 16] = pixel_value(slot, mb_x, mb_y, b, i, salt);
        end
        item.slot = 4'(slot);
        item.mb_x = 8'(mb_x);
        item.mb_y = 8'(mb_y);
        item.kind = b >= beats - 2;
        item.last = b == beats - 1;
        item.not_before = not_before;
        item.tag = tag;
        items.push_back(item);
      end
      if (front) begin
        for (int b = beats - 1; b >= 0; b--) begin
          rec_queue.push_front(items[b]);
        end
      end else begin
        foreach (items[b]) begin
          rec_queue.push_back(items[b]);
        end
      end
      mb_expect(tag, beats);
    endfunction

    function void push_deblock_write(int column, int tag, longint not_before);
      for (int k = 0; k < 4; k++) begin
        dbk_item_t item;
        item.column = 8'(column);
        item.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        item.last = k == 3;
        item.not_before = not_before;
        item.tag = tag;
        dbk_wr_queue.push_back(item);
      end
      mb_expect(tag, 4);
    endfunction

    function void push_deblock_read(int column, int tag, longint not_before, input bit align = 0);
      column_item_t item;
      item.column = 8'(column);
      item.not_before = not_before;
      item.tag = tag;
      item.align = align;
      dbk_rd_queue.push_back(item);
      mb_expect(tag, 1);
    endfunction

    function void push_intra_read(int column, int tag, longint not_before, input bit align = 0);
      column_item_t item;
      item.column = 8'(column);
      item.not_before = not_before;
      item.tag = tag;
      item.align = align;
      ngb_queue.push_back(item);
      mb_expect(tag, 1);
    endfunction

    // Eight bi-predicted 8x8 references of one macroblock, luma then chroma
    function void push_inter(int mb_x, int mb_y, int slot0, int slot1, int mv0_x, int mv0_y, int mv1_x,
                                       int mv1_y, int tag);
      slot_config_t config_value;
      config_value = model.slots[slot0];
      for (int block = 0; block < 4; block++) begin
        for (int list = 0; list < 2; list++) begin
          int slot;
          int mv_x;
          int mv_y;
          int luma_x;
          int luma_y;
          slot = list ? slot1 : slot0;
          mv_x = (list ? mv1_x : mv0_x) + $signed($urandom_range(2)) - 1;
          mv_y = (list ? mv1_y : mv0_y) + $signed($urandom_range(2)) - 1;
          luma_x = 16 * mb_x + 8 * (block % 2);
          luma_y = 16 * mb_y + 8 * (block / 2);
          push_reference(slot, 0, luma_x + mv_x - 2, luma_y + mv_y - 2, 13, 13, 0, tag);
          if (config_value.chroma422) begin
            push_reference(slot, 1, luma_x + 2 * (mv_x >>> 1), luma_y + mv_y, 10, 9, 0, tag);
          end else begin
            push_reference(slot, 1, luma_x + 2 * (mv_x >>> 1), luma_y / 2 + (mv_y >>> 1), 10, 5, 0, tag);
          end
        end
      end
    endfunction

    // Full macroblock: pixels, intra read, deblock read and write, references
    function void push_decode(int tag, int slot, int mb_x, int mb_y, int slot0, int slot1, int mv0_x, int mv0_y,
                                        int mv1_x, int mv1_y, bit with_inter);
      push_intra_read(mb_x, tag, 0);
      push_deblock_read(mb_x, tag, 0);
      push_deblock_write(mb_x, tag, 0);
      if (with_inter) begin
        push_inter(mb_x, mb_y, slot0, slot1, mv0_x, mv0_y, mv1_x, mv1_y, tag);
      end
      push_macroblock(slot, mb_x, mb_y, tag, tag, 0, 0);
    endfunction

    // Queue a mix of every north transfer without macroblock accounting
    function void push_mixed_traffic(int write_slot, int mb_y, int first_x, int count, int salt, int slot_a,
                                               int slot_b);
      for (int k = 0; k < count; k++) begin
        int mb_x;
        mb_x = first_x + k;
        push_intra_read(mb_x, -1, 0);
        push_deblock_read(mb_x, -1, 0);
        push_deblock_write(mb_x, -1, 0);
        push_inter(mb_x, mb_y, slot_a, slot_b, 9, -4, -15, 3, -1);
        push_macroblock(write_slot, mb_x, mb_y, salt + k, -1, 0, 0);
      end
    endfunction

    function bit queues_empty();
      return ref_queue.size() == 0 && rec_queue.size() == 0 && ngb_queue.size() == 0 && dbk_rd_queue.size() == 0
             && dbk_wr_queue.size() == 0;
    endfunction
  endclass

endpackage
