-- ============================================================================
-- credit_barrier.m : crossbar credits and configuration barrier
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design switches
-- ----------------------------------------------------------------------------

const
  TILES                     : 2;
  BANKS                     : 2;
  QUEUE_DEPTH               : 2;
  EVENT_CREDITS             : 2;
  VOXELS                    : 3;
  FIFO_DEPTH                : 2;
  LINK_SLOTS                : 2;
  EVENTS                    : 2;
  PACKETS                   : 2;
  RESETS                    : 1;
  MAX_SUM                   : 7;
  MAX_OUTSTANDING           : 12;

  -- The specified design has every switch true
  STRETCHED_RESET           : true;
  BARRIER_WAITS_OUTSTANDING : true;
  UNLOAD_HOLDS_INPUT        : true;
  BUSY_COVERS_CREDITS       : true;
  SEPARATE_CREDITS          : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tile_t   : scalarset(TILES);
  bank_t   : scalarset(BANKS);
  voxel_t  : 0..VOXELS - 1;
  kind_t   : enum { READ, UPDATE };
  credit_t : 0..QUEUE_DEPTH;
  pool_t   : 0..2 * QUEUE_DEPTH;
  sum_t    : 0..MAX_SUM;

  request_t : record
    kind  : kind_t;
    bank  : bank_t;
    voxel : voxel_t;
  end;

  to_top_kind_t : enum { REQUEST, EVENT_CREDIT, BUSY_RISE, BUSY_FALL };

  to_top_t : record
    kind    : to_top_kind_t;
    request : request_t;
  end;

  to_tile_kind_t : enum { EVENT, CREDIT, READ_RETURN };

  to_tile_t : record
    kind   : to_tile_kind_t;
    line   : bank_t;
    credit : kind_t;
    voxel  : voxel_t;
  end;

  to_top_link_t : record
    count : 0..LINK_SLOTS;
    slot  : array [0..LINK_SLOTS - 1] of to_top_t;
  end;

  to_tile_link_t : record
    count : 0..LINK_SLOTS;
    slot  : array [0..LINK_SLOTS - 1] of to_tile_t;
  end;

  phase_t : enum { IDLE, FORWARD, WAIT, BACK };

  tile_state_t : record
    buffered    : 0..EVENT_CREDITS;
    buffer_line : array [0..EVENT_CREDITS - 1] of bank_t;
    phase       : phase_t;
    line        : bank_t;
    next_voxel  : voxel_t;
    returned    : 0..VOXELS;
    fifo_count  : 0..FIFO_DEPTH;
    fifo        : array [0..FIFO_DEPTH - 1] of request_t;
    credit      : array [kind_t] of pool_t;
    busy        : boolean;
  end;

  ingress_entry_t : record
    bank  : bank_t;
    voxel : voxel_t;
  end;

  ingress_t : record
    count : credit_t;
    entry : array [0..QUEUE_DEPTH - 1] of ingress_entry_t;
  end;

  slot_t : record
    valid : boolean;
    tile  : tile_t;
    voxel : voxel_t;
  end;

  held_t : enum { NONE, EVENT_BEAT, CLEAR_PACKET, UNLOAD_PACKET };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- host and in-order reference
  events_left    : 0..EVENTS;
  packets_left   : 0..PACKETS;
  resets_left    : 0..RESETS;
  reference      : array [bank_t] of sum_t;
  expected       : array [bank_t] of sum_t;

  -- links, tile to top and top to tile
  to_top         : array [tile_t] of to_top_link_t;
  to_tile        : array [tile_t] of to_tile_link_t;

  -- tiles
  tile           : array [tile_t] of tile_state_t;

  -- input holding register and dispatcher
  held           : held_t;
  held_line      : bank_t;
  held_expected  : array [bank_t] of sum_t;
  event_credit   : array [tile_t] of 0..EVENT_CREDITS;
  busy_seen      : array [tile_t] of boolean;

  -- request crossbar and banks
  ingress        : array [tile_t] of array [kind_t] of ingress_t;
  outstanding    : 0..MAX_OUTSTANDING;
  bank_fifo      : array [bank_t] of array [kind_t] of slot_t;
  image_stage    : array [bank_t] of slot_t;
  return_credit  : array [bank_t] of 0..1;
  return_queue   : array [bank_t] of slot_t;
  ratio_stage    : array [bank_t] of slot_t;
  ratio          : array [bank_t] of sum_t;

  -- clear and unload engines, output register
  clear_active   : boolean;
  clear_done     : array [bank_t] of boolean;
  unload_active  : boolean;
  unload_done    : array [bank_t] of boolean;
  out_valid      : boolean;
  out_bank       : bank_t;
  out_sum        : sum_t;

  -- leaves still to pass through an unstretched reset
  top_reset_pending  : boolean;
  tile_reset_pending : array [tile_t] of boolean;

  -- requests issued and not yet answered
  open_requests  : array [tile_t] of array [kind_t] of array [voxel_t] of 0..EVENTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function VoxelBank(line : bank_t; voxel : voxel_t) : bank_t;
begin
  if voxel % 2 = 0 then
    return line;
  endif;
  for b : bank_t do
    if b != line then
      return b;
    endif;
  endfor;
  error "no second bank";
end;

-- With one shared counter, the READ counter holds the credits of both queues
function Counter(kind : kind_t) : kind_t;
begin
  if SEPARATE_CREDITS then
    return kind;
  endif;
  return READ;
end;

function InitialCredit(kind : kind_t) : pool_t;
begin
  if SEPARATE_CREDITS then
    return QUEUE_DEPTH;
  elsif kind = READ then
    return 2 * QUEUE_DEPTH;
  endif;
  return 0;
end;

function CreditsHome(t : tile_t) : boolean;
begin
  return tile[t].credit[READ] = InitialCredit(READ)
       & tile[t].credit[UPDATE] = InitialCredit(UPDATE);
end;

function Busy(t : tile_t) : boolean;
begin
  return tile[t].buffered > 0
       | tile[t].phase != IDLE
       | tile[t].fifo_count > 0
       | (BUSY_COVERS_CREDITS & !CreditsHome(t));
end;

procedure SendToTop(t : tile_t; kind : to_top_kind_t);
begin
  assert to_top[t].count < LINK_SLOTS "tile to top link full";
  to_top[t].slot[to_top[t].count].kind := kind;
  to_top[t].count := to_top[t].count + 1;
end;

procedure SendRequest(t : tile_t; request : request_t);
begin
  assert to_top[t].count < LINK_SLOTS "tile to top link full";
  to_top[t].slot[to_top[t].count].kind := REQUEST;
  to_top[t].slot[to_top[t].count].request := request;
  to_top[t].count := to_top[t].count + 1;
end;

procedure PopToTop(t : tile_t);
begin
  for i := 0 to LINK_SLOTS - 1 do
    if i > 0 & i < to_top[t].count then
      to_top[t].slot[i - 1] := to_top[t].slot[i];
    endif;
  endfor;
  to_top[t].count := to_top[t].count - 1;
  undefine to_top[t].slot[to_top[t].count];
end;

procedure SendToTile(t : tile_t; message : to_tile_t);
begin
  assert to_tile[t].count < LINK_SLOTS "top to tile link full";
  to_tile[t].slot[to_tile[t].count] := message;
  to_tile[t].count := to_tile[t].count + 1;
end;

procedure PopToTile(t : tile_t);
begin
  for i := 0 to LINK_SLOTS - 1 do
    if i > 0 & i < to_tile[t].count then
      to_tile[t].slot[i - 1] := to_tile[t].slot[i];
    endif;
  endfor;
  to_tile[t].count := to_tile[t].count - 1;
  undefine to_tile[t].slot[to_tile[t].count];
end;

-- tile_busy is a level; the link carries its edges in order with the requests
procedure UpdateBusy(t : tile_t);
begin
  if Busy(t) != tile[t].busy then
    tile[t].busy := Busy(t);
    if tile[t].busy then
      SendToTop(t, BUSY_RISE);
    else
      SendToTop(t, BUSY_FALL);
    endif;
  endif;
end;

procedure Answer(t : tile_t; kind : kind_t; voxel : voxel_t);
begin
  assert open_requests[t][kind][voxel] > 0 "request answered that is not open";
  open_requests[t][kind][voxel] := open_requests[t][kind][voxel] - 1;
end;

function LinkHoldsWork(t : tile_t) : boolean;
begin
  for i := 0 to LINK_SLOTS - 1 do
    if i < to_top[t].count & to_top[t].slot[i].kind = REQUEST then
      return true;
    endif;
    if i < to_tile[t].count & to_tile[t].slot[i].kind != CREDIT then
      return true;
    endif;
  endfor;
  return false;
end;

-- Any event, request or return anywhere between the input and the banks
function WorkInFlight() : boolean;
begin
  if held = EVENT_BEAT | outstanding != 0 then
    return true;
  endif;
  for t : tile_t do
    if tile[t].buffered > 0 | tile[t].phase != IDLE | tile[t].fifo_count > 0 then
      return true;
    endif;
    if LinkHoldsWork(t) then
      return true;
    endif;
    for k : kind_t do
      if ingress[t][k].count > 0 then
        return true;
      endif;
    endfor;
  endfor;
  for b : bank_t do
    if bank_fifo[b][READ].valid | bank_fifo[b][UPDATE].valid then
      return true;
    endif;
    if image_stage[b].valid | return_queue[b].valid | ratio_stage[b].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function BarrierMet() : boolean;
begin
  for t : tile_t do
    if event_credit[t] != EVENT_CREDITS | busy_seen[t] then
      return false;
    endif;
  endfor;
  if BARRIER_WAITS_OUTSTANDING & outstanding != 0 then
    return false;
  endif;
  return true;
end;

function InputBlocked() : boolean;
begin
  return held != NONE
       | clear_active
       | (unload_active & UNLOAD_HOLDS_INPUT)
       | top_reset_pending;
end;

function ResetPending() : boolean;
begin
  if top_reset_pending then
    return true;
  endif;
  for t : tile_t do
    if tile_reset_pending[t] then
      return true;
    endif;
  endfor;
  return false;
end;

function AllQuiet() : boolean;
begin
  return !WorkInFlight()
       & held = NONE
       & !clear_active
       & !unload_active
       & !out_valid
       & !ResetPending();
end;

function AllIdle() : boolean;
begin
  return AllQuiet()
       & forall t : tile_t do to_top[t].count = 0 & to_tile[t].count = 0 endforall;
end;

-- ----------------------------------------------------------------------------
-- Reset of each leaf
-- ----------------------------------------------------------------------------

procedure ResetTile(t : tile_t);
begin
  tile[t].buffered := 0;
  undefine tile[t].buffer_line;
  tile[t].phase := IDLE;
  undefine tile[t].line;
  undefine tile[t].next_voxel;
  undefine tile[t].returned;
  tile[t].fifo_count := 0;
  undefine tile[t].fifo;
  for k : kind_t do
    tile[t].credit[k] := InitialCredit(k);
  endfor;
  tile[t].busy := false;
end;

procedure ResetLinks(t : tile_t);
begin
  to_top[t].count := 0;
  undefine to_top[t].slot;
  to_tile[t].count := 0;
  undefine to_tile[t].slot;
end;

procedure ResetTop();
begin
  held := NONE;
  undefine held_line;
  for t : tile_t do
    event_credit[t] := EVENT_CREDITS;
    busy_seen[t] := false;
    for k : kind_t do
      ingress[t][k].count := 0;
      undefine ingress[t][k].entry;
      for v : voxel_t do
        open_requests[t][k][v] := 0;
      endfor;
    endfor;
  endfor;
  outstanding := 0;
  for b : bank_t do
    for k : kind_t do
      bank_fifo[b][k].valid := false;
      undefine bank_fifo[b][k].tile;
      undefine bank_fifo[b][k].voxel;
    endfor;
    image_stage[b].valid := false;
    undefine image_stage[b].tile;
    undefine image_stage[b].voxel;
    return_credit[b] := 1;
    return_queue[b].valid := false;
    undefine return_queue[b].tile;
    undefine return_queue[b].voxel;
    ratio_stage[b].valid := false;
    undefine ratio_stage[b].tile;
    undefine ratio_stage[b].voxel;
    clear_done[b] := false;
    unload_done[b] := false;
  endfor;
  clear_active := false;
  unload_active := false;
  out_valid := false;
  undefine out_bank;
  undefine out_sum;

  -- abandoned events may have written part of their updates
  for b : bank_t do
    reference[b] := ratio[b];
  endfor;
  undefine expected;
  undefine held_expected;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  events_left := EVENTS;
  packets_left := PACKETS;
  resets_left := RESETS;
  for b : bank_t do
    ratio[b] := 0;
  endfor;
  for t : tile_t do
    ResetTile(t);
    ResetLinks(t);
    tile_reset_pending[t] := false;
  endfor;
  top_reset_pending := false;
  ResetTop();
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset line : bank_t do
  rule "host sends an event"
    events_left > 0 & !InputBlocked()
  ==>
  begin
    events_left := events_left - 1;
    held := EVENT_BEAT;
    held_line := line;
    for v : voxel_t do
      reference[VoxelBank(line, v)] := reference[VoxelBank(line, v)] + 1;
    endfor;
  end;
endruleset;

rule "host sends CLEAR"
  packets_left > 0 & !InputBlocked()
==>
begin
  packets_left := packets_left - 1;
  held := CLEAR_PACKET;
  for b : bank_t do
    reference[b] := 0;
  endfor;
end;

rule "host sends UNLOAD"
  packets_left > 0 & !InputBlocked()
==>
begin
  packets_left := packets_left - 1;
  held := UNLOAD_PACKET;
  held_expected := reference;
end;

-- m_axis_tready is free, so the beat may be taken in any later step
rule "host takes an output beat"
  out_valid
==>
begin
  assert out_sum = expected[out_bank] "unload beat differs from the in-order result";
  out_valid := false;
  undefine out_bank;
  undefine out_sum;
end;

rule "reset pulse"
  resets_left > 0 & !ResetPending()
==>
begin
  resets_left := resets_left - 1;
  if STRETCHED_RESET then
    ResetTop();
    for t : tile_t do
      ResetTile(t);
      ResetLinks(t);
    endfor;
  else
    top_reset_pending := true;
    for t : tile_t do
      tile_reset_pending[t] := true;
    endfor;
  endif;
end;

-- An unstretched one-cycle pulse reaches each leaf in its own cycle
rule "top leaves reset"
  top_reset_pending
==>
begin
  top_reset_pending := false;
  ResetTop();
end;

ruleset t : tile_t do
  rule "tile leaves reset"
    tile_reset_pending[t]
  ==>
  begin
    tile_reset_pending[t] := false;
    ResetTile(t);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Dispatcher and configuration
-- ----------------------------------------------------------------------------

ruleset t : tile_t do
  rule "dispatch event"
    held = EVENT_BEAT & event_credit[t] > 0 & to_tile[t].count < LINK_SLOTS
  ==>
  var message : to_tile_t;
  begin
    undefine message;
    message.kind := EVENT;
    message.line := held_line;
    SendToTile(t, message);
    event_credit[t] := event_credit[t] - 1;
    held := NONE;
    undefine held_line;
  end;
endruleset;

rule "CLEAR passes the barrier"
  held = CLEAR_PACKET & !clear_active & BarrierMet()
==>
begin
  assert !WorkInFlight() "CLEAR starts while work of an earlier event is in flight";
  held := NONE;
  clear_active := true;
end;

rule "UNLOAD passes the barrier"
  held = UNLOAD_PACKET & !unload_active & BarrierMet()
==>
begin
  assert !WorkInFlight() "UNLOAD starts while work of an earlier event is in flight";
  held := NONE;
  unload_active := true;
  expected := held_expected;
  undefine held_expected;
end;

ruleset b : bank_t do
  rule "clear engine writes a bank"
    clear_active & !clear_done[b]
  ==>
  begin
    ratio[b] := 0;
    clear_done[b] := true;
  end;

  rule "unload engine reads a bank"
    unload_active & !unload_done[b] & !out_valid
  ==>
  begin
    out_valid := true;
    out_bank := b;
    out_sum := ratio[b];
    unload_done[b] := true;
  end;
endruleset;

rule "CLEAR completes"
  clear_active & forall b : bank_t do clear_done[b] endforall
==>
begin
  clear_active := false;
  for b : bank_t do
    clear_done[b] := false;
  endfor;
end;

-- The last beat counts only once the host has taken it
rule "UNLOAD completes"
  unload_active & !out_valid & forall b : bank_t do unload_done[b] endforall
==>
begin
  unload_active := false;
  for b : bank_t do
    unload_done[b] := false;
  endfor;
  undefine expected;
end;

-- ----------------------------------------------------------------------------
-- Tile
-- ----------------------------------------------------------------------------

ruleset t : tile_t do
  rule "tile takes a link message"
    to_tile[t].count > 0 & to_top[t].count < LINK_SLOTS
  ==>
  var message : to_tile_t;
  begin
    message := to_tile[t].slot[0];
    PopToTile(t);
    switch message.kind
    case EVENT:
      assert tile[t].buffered < EVENT_CREDITS "event arrives at a full event buffer";
      tile[t].buffer_line[tile[t].buffered] := message.line;
      tile[t].buffered := tile[t].buffered + 1;
    case CREDIT:
      alias credit : tile[t].credit[Counter(message.credit)] do
        assert credit < InitialCredit(Counter(message.credit)) "link credit returned above its initial value";
        credit := credit + 1;
      endalias;
    case READ_RETURN:
      assert tile[t].phase = FORWARD | tile[t].phase = WAIT "return arrives with no forward pass";
      Answer(t, READ, message.voxel);
      tile[t].returned := tile[t].returned + 1;
    endswitch;
    UpdateBusy(t);
  end;

  rule "event leaves the buffer for setup"
    tile[t].buffered > 0 & tile[t].phase = IDLE & to_top[t].count < LINK_SLOTS
  ==>
  begin
    tile[t].phase := FORWARD;
    tile[t].line := tile[t].buffer_line[0];
    tile[t].next_voxel := 0;
    tile[t].returned := 0;
    for i := 0 to EVENT_CREDITS - 1 do
      if i > 0 & i < tile[t].buffered then
        tile[t].buffer_line[i - 1] := tile[t].buffer_line[i];
      endif;
    endfor;
    tile[t].buffered := tile[t].buffered - 1;
    undefine tile[t].buffer_line[tile[t].buffered];
    SendToTop(t, EVENT_CREDIT);
  end;

  rule "stepper emits a request"
    (tile[t].phase = FORWARD | tile[t].phase = BACK) & tile[t].fifo_count < FIFO_DEPTH
  ==>
  var request : request_t;
  begin
    if tile[t].phase = FORWARD then
      request.kind := READ;
    else
      request.kind := UPDATE;
    endif;
    request.voxel := tile[t].next_voxel;
    request.bank := VoxelBank(tile[t].line, tile[t].next_voxel);
    tile[t].fifo[tile[t].fifo_count] := request;
    tile[t].fifo_count := tile[t].fifo_count + 1;
    open_requests[t][request.kind][request.voxel] := open_requests[t][request.kind][request.voxel] + 1;

    if tile[t].next_voxel < VOXELS - 1 then
      tile[t].next_voxel := tile[t].next_voxel + 1;
    elsif tile[t].phase = FORWARD then
      tile[t].phase := WAIT;
      undefine tile[t].next_voxel;
    else
      tile[t].phase := IDLE;
      undefine tile[t].line;
      undefine tile[t].next_voxel;
      undefine tile[t].returned;
    endif;
  end;

  rule "ratio formed, back pass starts"
    tile[t].phase = WAIT & tile[t].returned = VOXELS
  ==>
  begin
    tile[t].phase := BACK;
    tile[t].next_voxel := 0;
  end;

  rule "request port sends under credit"
    tile[t].fifo_count > 0
    & tile[t].credit[Counter(tile[t].fifo[0].kind)] > 0
    & to_top[t].count < LINK_SLOTS
  ==>
  var request : request_t;
  begin
    request := tile[t].fifo[0];
    for i := 0 to FIFO_DEPTH - 1 do
      if i > 0 & i < tile[t].fifo_count then
        tile[t].fifo[i - 1] := tile[t].fifo[i];
      endif;
    endfor;
    tile[t].fifo_count := tile[t].fifo_count - 1;
    undefine tile[t].fifo[tile[t].fifo_count];
    tile[t].credit[Counter(request.kind)] := tile[t].credit[Counter(request.kind)] - 1;
    SendRequest(t, request);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Top: link input, crossbar, banks, returns
-- ----------------------------------------------------------------------------

ruleset t : tile_t do
  rule "top takes a link message"
    to_top[t].count > 0
  ==>
  var message : to_top_t;
  begin
    message := to_top[t].slot[0];
    PopToTop(t);
    switch message.kind
    case REQUEST:
      alias queue : ingress[t][message.request.kind] do
        assert queue.count < QUEUE_DEPTH "ingress queue overflow";
        queue.entry[queue.count].bank := message.request.bank;
        queue.entry[queue.count].voxel := message.request.voxel;
        queue.count := queue.count + 1;
      endalias;
      assert outstanding < MAX_OUTSTANDING "outstanding count overflow";
      outstanding := outstanding + 1;
    case EVENT_CREDIT:
      assert event_credit[t] < EVENT_CREDITS "event credit returned above its initial value";
      event_credit[t] := event_credit[t] + 1;
    case BUSY_RISE:
      assert !busy_seen[t] "tile_busy rises twice";
      busy_seen[t] := true;
    case BUSY_FALL:
      assert busy_seen[t] "tile_busy falls twice";
      busy_seen[t] := false;
    endswitch;
  end;

  ruleset k : kind_t do
    rule "bank arbiter takes an ingress entry"
      ingress[t][k].count > 0
      & !bank_fifo[ingress[t][k].entry[0].bank][k].valid
      & to_tile[t].count < LINK_SLOTS
    ==>
    var message : to_tile_t;
    begin
      alias queue : ingress[t][k] do
      alias slot : bank_fifo[queue.entry[0].bank][k] do
        slot.valid := true;
        slot.tile := t;
        slot.voxel := queue.entry[0].voxel;
      endalias;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i > 0 & i < queue.count then
          queue.entry[i - 1] := queue.entry[i];
        endif;
      endfor;
      queue.count := queue.count - 1;
      undefine queue.entry[queue.count];
      endalias;

      undefine message;
      message.kind := CREDIT;
      message.credit := k;
      SendToTile(t, message);
    end;
  endruleset;
endruleset;

ruleset b : bank_t do
  rule "image bank reads under a return credit"
    bank_fifo[b][READ].valid & !image_stage[b].valid & return_credit[b] > 0
  ==>
  begin
    return_credit[b] := return_credit[b] - 1;
    image_stage[b] := bank_fifo[b][READ];
    bank_fifo[b][READ].valid := false;
    undefine bank_fifo[b][READ].tile;
    undefine bank_fifo[b][READ].voxel;
  end;

  rule "image pipeline enters the return queue"
    image_stage[b].valid
  ==>
  begin
    assert !return_queue[b].valid "return queue overflow";
    return_queue[b] := image_stage[b];
    image_stage[b].valid := false;
    undefine image_stage[b].tile;
    undefine image_stage[b].voxel;
  end;

  rule "ratio bank takes an update"
    bank_fifo[b][UPDATE].valid & !ratio_stage[b].valid
  ==>
  begin
    ratio_stage[b] := bank_fifo[b][UPDATE];
    bank_fifo[b][UPDATE].valid := false;
    undefine bank_fifo[b][UPDATE].tile;
    undefine bank_fifo[b][UPDATE].voxel;
  end;

  rule "ratio bank writes an update"
    ratio_stage[b].valid
  ==>
  begin
    assert !clear_active & !unload_active "update written while an engine owns the banks";
    assert ratio[b] < MAX_SUM "ratio sum range";
    ratio[b] := ratio[b] + 1;
    Answer(ratio_stage[b].tile, UPDATE, ratio_stage[b].voxel);
    assert outstanding > 0 "outstanding count underflow";
    outstanding := outstanding - 1;
    ratio_stage[b].valid := false;
    undefine ratio_stage[b].tile;
    undefine ratio_stage[b].voxel;
  end;

  -- The count falls as the return enters the link; the tile still holds its event
  rule "return crossbar sends a return"
    return_queue[b].valid & to_tile[return_queue[b].tile].count < LINK_SLOTS
  ==>
  var message : to_tile_t;
  begin
    undefine message;
    message.kind := READ_RETURN;
    message.voxel := return_queue[b].voxel;
    SendToTile(return_queue[b].tile, message);
    assert outstanding > 0 "outstanding count underflow";
    outstanding := outstanding - 1;
    return_credit[b] := return_credit[b] + 1;
    return_queue[b].valid := false;
    undefine return_queue[b].tile;
    undefine return_queue[b].voxel;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------

rule "host has finished"
  events_left = 0 & packets_left = 0 & AllIdle()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "idle memory equals the in-order result"
  AllQuiet() -> forall b : bank_t do ratio[b] = reference[b] endforall;

invariant "idle cluster has every request answered"
  AllQuiet() ->
    forall t : tile_t do
      forall k : kind_t do
        forall v : voxel_t do open_requests[t][k][v] = 0 endforall
      endforall
    endforall;

invariant "idle cluster has every credit home"
  AllIdle() ->
    forall t : tile_t do
      event_credit[t] = EVENT_CREDITS
      & !busy_seen[t]
      & CreditsHome(t)
    endforall;
