-- ----------------------------------------------------------------------------
-- bringup.m : bring-up exchange of one lane group between two dies
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

-- A depth of 6 overflows with three pair numbers, and two pair numbers let
-- the echo of an earlier pair pass for the latest one.
const
  CHANNEL_DEPTH : 7;
  FAULT_BUDGET  : 2;
  PAIR_IDS      : 3;
  LINK_BACKLOG  : 2;

  -- Each switch turns on one rule of the specification. With a switch at
  -- false the model runs the rule set that was in force before it, and the
  -- matching counterexample of the README can be replayed. The last three
  -- switches hold timing facts, which a model without cycles cannot derive.
  PEER_UNTRAINED_RETRAINS  : true;
  RECEIVER_LOSS_RETRAINS   : true;
  RETRAIN_CLEARS_PEER_LOCK : true;
  LOCK_ANNOUNCED           : true;
  MARKER_COUNTS_AS_TRAINED : true;
  RUN_ANSWERS_MARKERS      : true;
  MARKER_REQUESTS_W        : true;
  MARKER_REQUESTS_LOCK     : true;
  OPEN_STOPS_WINDOW        : true;
  RISE_RETRAINS_RUN        : true;
  WINDOW_ENDS_BEFORE_LOCK  : true;
  STREAM_STARTS_UNTRAINED  : true;
  LOCK_PAIR_AFTER_TRAIN    : true;

  -- START_COUNT_FIXED selects the start-count rule of the design, and the
  -- next five switches turn off one part of it each. CLOSING_REACHES_PEER
  -- holds a timing fact of the rule. With the plain start count none acts.
  START_COUNT_FIXED        : true;
  RETRAIN_BEATS_START      : true;
  FALL_RETRAINS_RUN        : true;
  ANNOUNCED_GOES_ON        : true;
  LIMIT_GIVES_UP           : true;
  GIVE_UP_CLOSES_TRAIN     : true;
  CLOSING_REACHES_PEER     : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  Die      : scalarset(2);
  PairId   : 0..PAIR_IDS-1;
  Control  : enum { IDLE, TRAIN, MARKER, LOCKED, RUN, LOCK_ERROR };
  Kind     : enum { STATUS, MARKERS, ECHO };
  Source   : enum { NOTHING, BY_MARKER, BY_ECHO };

  -- One item is a training stream (frames and status flits), a marker pair
  -- or an echo. A live stream is still being sent and carries one trained
  -- flag. Adjacent ended streams merge into one item that keeps the last
  -- flag and whether any flit in it had the flag clear. A live stream that
  -- follows a retrain with a trained receiver starts with one stale flit
  -- with the flag set (lead).
  Item : record
    kind : Kind;
    flag : boolean;
    zero : boolean;
    request : boolean;
    good : boolean;
    live : boolean;
    seen : boolean;
    lead : boolean;
    closing : boolean;
    pair : PairId;
  end;

  Channel : record
    items : array [0..CHANNEL_DEPTH-1] of Item;
    count : 0..CHANNEL_DEPTH;
  end;

  DieState : record
    state         : Control;
    rx_trained    : boolean;
    ts_valid      : boolean;
    ts_source     : Source;
    peer_trained  : boolean;
    peer_training : boolean;
    peer_locked   : boolean;
    w_known       : boolean;
    w_from        : Die;
    echo_known    : boolean;
    pair          : PairId;
    opening       : boolean;
    lead          : boolean;
    announced     : boolean;
    closing       : boolean;
    closing_heard : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  die         : array [Die] of DieState;
  channel     : array [Die] of Channel;
  window_ok   : array [Die] of boolean;
  started     : boolean;
  start_error : boolean;
  limit_ends  : boolean;
  gave_up     : boolean;
  faults_left : 0..FAULT_BUDGET;
  retrained   : array [Die] of boolean;
  peer_round  : boolean;

-- ============================================================================
-- Channel operations
-- ============================================================================

procedure CloseStream(var c : Channel);
begin
  if c.count > 0 then
    if c.items[c.count-1].kind = STATUS & c.items[c.count-1].live then
      c.items[c.count-1].live := false;
      c.items[c.count-1].lead := false;
      c.items[c.count-1].seen := false;
      if c.count > 1 then
        if c.items[c.count-2].kind = STATUS then
          c.items[c.count-2].flag := c.items[c.count-1].flag;
          c.items[c.count-2].zero := c.items[c.count-2].zero | c.items[c.count-1].zero;
          c.items[c.count-2].closing := c.items[c.count-2].closing |
                                        c.items[c.count-1].closing;
          undefine c.items[c.count-1];
          c.count := c.count - 1;
        endif;
      endif;
    endif;
  endif;
end;

procedure Push(var c : Channel; it : Item);
begin
  CloseStream(c);
  if c.count = CHANNEL_DEPTH then
    error "channel depth exceeded";
  endif;
  c.items[c.count] := it;
  c.count := c.count + 1;
end;

procedure RemoveAt(var c : Channel; position : 0..CHANNEL_DEPTH-1);
begin
  for i : 0..CHANNEL_DEPTH-2 do
    if i >= position & i+1 < c.count then
      c.items[i] := c.items[i+1];
    endif;
  endfor;
  undefine c.items[c.count-1];
  c.count := c.count - 1;
end;

procedure SendStatus(d : Die);
var it : Item;
begin
  undefine it;
  it.kind := STATUS;
  it.flag := die[d].rx_trained;
  it.zero := !die[d].rx_trained;
  it.good := true;
  it.live := true;
  it.seen := false;
  it.lead := die[d].lead;
  it.closing := die[d].closing;
  die[d].lead := false;
  Push(channel[d], it);
end;

procedure ClearClosing(var c : Channel);
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < c.count then
      if c.items[i].kind = STATUS then
        c.items[i].closing := false;
      endif;
    endif;
  endfor;
end;

procedure SendPair(d : Die);
var it : Item;
begin
  undefine it;
  die[d].pair := (die[d].pair + 1) % PAIR_IDS;
  it.kind := MARKERS;
  it.flag := die[d].state = LOCKED | die[d].state = RUN;
  it.request := !die[d].w_known |
                (MARKER_REQUESTS_LOCK & die[d].state = LOCKED & !die[d].peer_locked);
  it.good := true;
  it.live := false;
  it.pair := die[d].pair;
  Push(channel[d], it);
end;

procedure SendEcho(d : Die; answered : PairId);
var it : Item;
begin
  undefine it;
  it.kind := ECHO;
  it.live := false;
  it.pair := answered;
  Push(channel[d], it);
end;

function ExchangeInFlight() : boolean;
begin
  for s : Die do
    for i : 0..CHANNEL_DEPTH-1 do
      if i < channel[s].count then
        if channel[s].items[i].kind != STATUS then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- own training stream under way with the flag clear
function SendingUntrained(d : Die) : boolean;
begin
  return channel[d].count > 0 &
         channel[d].items[channel[d].count-1].kind = STATUS &
         channel[d].items[channel[d].count-1].live &
         !channel[d].items[channel[d].count-1].flag;
end;

-- status flits being decoded
function StatusArriving(d : Die; p : Die) : boolean;
begin
  return die[d].state != IDLE & die[d].rx_trained &
         channel[p].count > 0 &
         channel[p].items[0].kind = STATUS & channel[p].items[0].live;
end;

-- ============================================================================
-- Controller actions
-- ============================================================================

-- Entry to TRAIN pulses lock_retrain, which clears the receiver's training,
-- its timestamp and what it learned about the peer. The first status flit
-- after it can still carry the flag 1 of a receiver trained until then.
procedure EnterTrain(d : Die);
begin
  die[d].lead := die[d].rx_trained;
  die[d].state := TRAIN;
  die[d].rx_trained := false;
  die[d].ts_valid := false;
  die[d].ts_source := NOTHING;
  die[d].peer_trained := false;
  if RETRAIN_CLEARS_PEER_LOCK then
    die[d].peer_locked := false;
  endif;
  die[d].w_known := false;
  undefine die[d].w_from;
  die[d].echo_known := false;
end;

-- The model has no time, so a receiver can train on a stream that the
-- neighbour is about to end, and one fault can send the exchange round more
-- than once. These covers keep the case reachable. Its bound is measured in
-- the testbench.
procedure Retrain(d : Die; by_peer : boolean);
begin
  if faults_left = FAULT_BUDGET - 1 then
    cover "a die retrains twice after one fault" retrained[d];
    cover "the exchange goes round twice" by_peer & peer_round;
    retrained[d] := true;
    peer_round := peer_round | by_peer;
  endif;
  EnterTrain(d);
end;

-- The window runs out 8 to 10 receive cycles after the last status flit of
-- a common training, long before the die enters LOCKED or RUN. Only a live
-- stream that is already being decoded, which is a new training, keeps the
-- level up.
procedure EndCommonWindow(d : Die);
begin
  if WINDOW_ENDS_BEFORE_LOCK then
    for p : Die do
      if p != d & !(StatusArriving(d, p) & channel[p].items[0].seen) then
        die[d].peer_training := false;
      endif;
    endfor;
  endif;
end;

procedure EnterRun(d : Die);
begin
  die[d].state := RUN;
  EndCommonWindow(d);
end;

-- A die in the lock error or in the closing TRAIN never leaves it, so what
-- it knows of its peer is dropped and no longer updated.
procedure DropPeerState(d : Die);
begin
  die[d].ts_valid := false;
  die[d].ts_source := NOTHING;
  die[d].peer_trained := false;
  die[d].peer_training := false;
  die[d].peer_locked := false;
  die[d].w_known := false;
  undefine die[d].w_from;
  die[d].echo_known := false;
  die[d].opening := false;
  die[d].pair := 0;
end;

-- A training stream ends with the lock error.
procedure RaiseLockError(d : Die);
begin
  die[d].state := LOCK_ERROR;
  die[d].closing := false;
  die[d].closing_heard := false;
  die[d].lead := false;
  CloseStream(channel[d]);
  ClearClosing(channel[d]);
  DropPeerState(d);
end;

-- After the start count the release opens on entry to LOCKED.
procedure EnterLocked(d : Die);
begin
  die[d].state := LOCKED;
  die[d].announced := true;
  EndCommonWindow(d);
  if started then
    die[d].opening := true;
  endif;
  if started | LOCK_ANNOUNCED then
    SendPair(d);
  endif;
end;

-- ============================================================================
-- Receiver
-- ============================================================================

-- A message for which a state has no rule is an error, so that every
-- reaction the controller needs is named by the model.
procedure Receive(d : Die; p : Die; it : Item);
var answer : boolean;
var rise : boolean;
var fall : boolean;
begin
  if die[d].state = LOCK_ERROR | die[d].closing then
    if it.kind = MARKERS & it.good then
      SendEcho(d, it.pair);
    endif;
    return;
  endif;

  switch it.kind

  -- A retrain clears the receiver, so the rest of a merged stream is lost.
  case STATUS:
    rise := !die[d].peer_training;
    fall := die[d].peer_trained & it.zero;
    die[d].peer_training := true;
    if PEER_UNTRAINED_RETRAINS then
      die[d].peer_trained := it.flag;
    else
      die[d].peer_trained := die[d].peer_trained | it.flag;
    endif;
    switch die[d].state
    case RUN:
      cover "a running die sees the peer trained flag fall without a rise"
        fall & !rise;
      cover "a closing training retrains a running die"
        die[p].closing & (rise | !RISE_RETRAINS_RUN |
                          (START_COUNT_FIXED & FALL_RETRAINS_RUN & fall));
      if rise | !RISE_RETRAINS_RUN |
         (START_COUNT_FIXED & FALL_RETRAINS_RUN & fall) then
        Retrain(d, true);
      endif;
    case MARKER, LOCKED:
      if it.zero then
        if PEER_UNTRAINED_RETRAINS then
          Retrain(d, true);
        else
          error "status flit with the trained flag clear in MARKER or LOCKED";
        endif;
      elsif die[d].state = MARKER & !MARKER_COUNTS_AS_TRAINED then
        error "status flit with the trained flag set in MARKER";
      endif;
    else
    endswitch;

  case MARKERS:
    if it.good then
      if MARKER_REQUESTS_W then
        answer := it.request;
      else
        answer := !it.flag & (die[d].w_known | die[d].state = LOCKED);
      endif;
      die[d].ts_valid := true;
      die[d].ts_source := BY_MARKER;
      die[d].w_known := true;
      die[d].w_from := p;
      die[d].peer_locked := it.flag;
      if MARKER_COUNTS_AS_TRAINED then
        die[d].peer_trained := true;
      endif;
      SendEcho(d, it.pair);
      switch die[d].state
      case MARKER, LOCKED:
        if answer then
          SendPair(d);
        endif;
      case RUN:
        if answer then
          if RUN_ANSWERS_MARKERS then
            SendPair(d);
          else
            error "marker pair asking for an answer in RUN";
          endif;
        endif;
      else
      endswitch;
    endif;

  -- Only an echo of the latest pair counts, because an echo of an earlier
  -- pair can still be on the link after a retrain.
  case ECHO:
    if die[d].state = MARKER & it.pair = die[d].pair then
      die[d].echo_known := true;
    endif;

  endswitch;
end;

-- The closing training has reached the neighbour once the neighbour has
-- decoded its flag 0, or has taken any of it outside MARKER, LOCKED and RUN.
-- An opening reaches the receiver within 3 cycles, so it must have done so
-- before, or the flit in R would be skipped.
procedure NoteClosing(d : Die; p : Die; it : Item; decoded : boolean);
begin
  if it.kind = STATUS then
    if die[p].closing & it.closing & !die[d].opening &
       ((decoded & it.zero) |
        !(die[d].state = MARKER | die[d].state = LOCKED | die[d].state = RUN)) then
      die[p].closing_heard := true;
    endif;
  endif;
end;

-- ============================================================================
-- Start state: both dies start together
-- ============================================================================

procedure StartTogether(bad_direction : Die; one_bad : boolean);
begin
  for d : Die do
    undefine die[d];
    die[d].pair := 0;
    die[d].peer_locked := false;
    die[d].peer_training := false;
    die[d].opening := false;
    die[d].rx_trained := false;
    die[d].announced := false;
    die[d].closing := false;
    die[d].closing_heard := false;
    EnterTrain(d);
    undefine channel[d];
    channel[d].count := 0;
    window_ok[d] := !(one_bad & d = bad_direction);
    retrained[d] := false;
  endfor;
  peer_round := false;
  started := false;
  start_error := false;
  limit_ends := false;
  gave_up := false;
  faults_left := FAULT_BUDGET;
end;

-- With the dies symmetric, one direction outside the window covers the
-- case of both outside it.
ruleset bad_direction : Die; one_bad : boolean do
startstate "both dies leave IDLE at one spine sync"
  StartTogether(bad_direction, one_bad);
end;
end;

-- ============================================================================
-- Transmitter and controller rules
-- ============================================================================

-- A flit crosses the link in far less time than a controller takes between
-- two decisions of its own (training needs two frames, the timer runs 192
-- cycles), so a die decides nothing new while more than LINK_BACKLOG of its
-- earlier items are still on the link.
ruleset d : Die do

  rule "training stream follows the trained flag"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = TRAIN &
    !(channel[d].count > 0 &
      channel[d].items[channel[d].count-1].kind = STATUS &
      channel[d].items[channel[d].count-1].live &
      channel[d].items[channel[d].count-1].flag = die[d].rx_trained)
  ==>
    SendStatus(d);
  end;

  rule "TRAIN to MARKER"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = TRAIN & !die[d].closing &
    die[d].rx_trained & die[d].peer_trained
  ==>
    die[d].state := MARKER;
    die[d].lead := false;
    CloseStream(channel[d]);
    SendPair(d);
  end;

  rule "MARKER decides"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = MARKER & die[d].w_known & die[d].echo_known
  ==>
    if window_ok[die[d].w_from] then
      EnterLocked(d);
    else
      RaiseLockError(d);
    endif;
  end;

  -- The 192-cycle timer exceeds the longest round trip, so it only expires
  -- once no marker pair or echo of the exchange is left on the link.
  rule "MARKER timeout resends the pair"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = MARKER & !(die[d].w_known & die[d].echo_known) &
    !ExchangeInFlight()
  ==>
    SendPair(d);
  end;

  rule "LOCKED timeout resends the pair"
    channel[d].count <= LINK_BACKLOG &
    LOCK_ANNOUNCED & die[d].state = LOCKED & !die[d].peer_locked &
    !ExchangeInFlight()
  ==>
    SendPair(d);
  end;

  rule "retrain LOCKED opens on peer lock"
    channel[d].count <= LINK_BACKLOG &
    started & die[d].state = LOCKED & die[d].peer_locked
  ==>
    EnterRun(d);
  end;

  rule "RUN retrains on the peer training level"
    channel[d].count <= LINK_BACKLOG &
    !RISE_RETRAINS_RUN & die[d].state = RUN & die[d].peer_training
  ==>
    Retrain(d, true);
  end;

  -- The limit has no time in the model, so once armed at the start count
  -- the give-up may come at any later step.
  rule "limit gives up"
    channel[d].count <= LINK_BACKLOG &
    START_COUNT_FIXED & LIMIT_GIVES_UP & limit_ends & !die[d].closing &
    (die[d].state = TRAIN | die[d].state = MARKER |
     (die[d].state = LOCKED & !die[d].peer_locked))
  ==>
    cover "a die gives up while its neighbour runs"
      exists p : Die do p != d & die[p].state = RUN end;
    gave_up := true;
    if GIVE_UP_CLOSES_TRAIN then
      EnterTrain(d);
      DropPeerState(d);
      die[d].closing := true;
      die[d].closing_heard := false;
      if SendingUntrained(d) then
        channel[d].items[channel[d].count-1].closing := true;
      endif;
    else
      RaiseLockError(d);
    endif;
  end;

  -- The lock error follows the give-up by at least 1,025 cycles, so the
  -- neighbour has taken the closing training by then.
  rule "closing TRAIN raises the lock error"
    channel[d].count <= LINK_BACKLOG & die[d].closing &
    (!CLOSING_REACHES_PEER | die[d].closing_heard)
  ==>
    cover "both dies end in the lock error after giving up"
      exists p : Die do p != d & die[p].state = LOCK_ERROR end;
    RaiseLockError(d);
  end;

end;

-- A receive reset also clears the peer trained flag, and the controller can
-- see that fall before the receiver's own flag, so the first status flit of
-- the retrain can still carry the flag 1.
ruleset d : Die; stale_flag : boolean do

  rule "RUN loses lock"
    channel[d].count <= LINK_BACKLOG &
    die[d].state = RUN & !(die[d].rx_trained & die[d].ts_valid)
  ==>
    Retrain(d, false);
    die[d].lead := stale_flag;
  end;

  rule "MARKER or LOCKED loses the receiver"
    channel[d].count <= LINK_BACKLOG &
    RECEIVER_LOSS_RETRAINS &
    (die[d].state = MARKER | die[d].state = LOCKED) & !die[d].rx_trained
  ==>
    Retrain(d, false);
    die[d].lead := stale_flag;
  end;

end;

-- ============================================================================
-- Receiver rules
-- ============================================================================

ruleset d : Die; p : Die do

  -- Training takes at least four frames, so every training stream starts
  -- with flits that carry the flag clear, and a stale first flit has passed
  -- before the receiver has trained.
  rule "receiver trains on a live stream"
    d != p & die[d].state != IDLE & !die[d].rx_trained &
    channel[p].count > 0 &
    channel[p].items[0].kind = STATUS & channel[p].items[0].live &
    (!STREAM_STARTS_UNTRAINED | die[d].state != TRAIN | SendingUntrained(d))
  ==>
    die[d].rx_trained := true;
    channel[p].items[0].lead := false;
  end;

  rule "untrained or stopped receiver discards"
    d != p & (die[d].state = IDLE | !die[d].rx_trained) &
    channel[p].count > 0 &
    !(channel[p].items[0].kind = STATUS & channel[p].items[0].live)
  ==>
  var it : Item;
  begin
    it := channel[p].items[0];
    RemoveAt(channel[p], 0);
    NoteClosing(d, p, it, false);
  end;

  -- The neighbour's lock pair comes a round trip after its pair that this
  -- die echoed, which gave this die both flags, so it has left TRAIN by then.
  rule "trained receiver decodes"
    d != p & die[d].state != IDLE & die[d].rx_trained & channel[p].count > 0 &
    !(LOCK_PAIR_AFTER_TRAIN & die[d].state = TRAIN & !die[d].closing &
      die[d].peer_trained & channel[p].items[0].kind = MARKERS &
      channel[p].items[0].flag)
  ==>
  var it : Item;
  begin
    it := channel[p].items[0];
    if it.kind = STATUS & it.live then
      channel[p].items[0].seen := true;
      if it.lead then
        channel[p].items[0].lead := false;
        it.flag := true;
        it.zero := false;
      endif;
    else
      RemoveAt(channel[p], 0);
    endif;
    Receive(d, p, it);
    NoteClosing(d, p, it, true);
  end;

  -- The 8-cycle window keeps running while a live stream is decoded and
  -- runs out at some step after it.
  rule "peer training window runs out"
    d != p & die[d].peer_training & !StatusArriving(d, p)
  ==>
    die[d].peer_training := false;
  end;

end;

-- ============================================================================
-- Release opening at the receiver
-- ============================================================================

-- The opening reaches the receive domain a few cycles after the command and
-- stops the window in that cycle R. A status flit decoded in R keeps the
-- level up, which can only happen while a live stream is at the receiver.
ruleset d : Die; p : Die; flit_at_opening : boolean do

  rule "release opening reaches the receiver"
    d != p & die[d].opening & (!flit_at_opening | StatusArriving(d, p))
  ==>
    cover "a retraining neighbour's status flits straddle the opening"
      started & die[p].state = TRAIN & StatusArriving(d, p) &
      channel[p].items[0].seen;
    cover "a flit in R holds the level over the straddle"
      started & die[p].state = TRAIN & flit_at_opening &
      channel[p].items[0].seen;
    cover "the level stops in R and the straddle raises it again"
      started & die[p].state = TRAIN & !flit_at_opening &
      StatusArriving(d, p) & channel[p].items[0].seen;
    die[d].opening := false;
    if OPEN_STOPS_WINDOW & !flit_at_opening then
      die[d].peer_training := false;
    endif;
  end;

end;

-- ============================================================================
-- Start count
-- ============================================================================

-- Both epochs were cleared by the same spine sync. START_COUNT is set to
-- cover training, retries and the lock announcements of a healthy link, so
-- it passes once every die has decided and every retry that can still
-- succeed has succeeded. After a fault it can pass at any step, so it races
-- every retrain that the fault starts.
function AllSettled() : boolean;
begin
  for d : Die do
    if !(die[d].state = LOCKED | die[d].state = LOCK_ERROR) then
      return false;
    endif;
    if LOCK_ANNOUNCED & die[d].state = LOCKED & !die[d].peer_locked then
      for p : Die do
        if p != d & die[p].state != LOCK_ERROR then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return !ExchangeInFlight();
end;

function StartCountDue() : boolean;
begin
  return forall d : Die do die[d].state != IDLE end &
         (faults_left < FAULT_BUDGET | AllSettled());
end;

-- new training of a die that has announced its lock
function NewTraining(p : Die) : boolean;
begin
  return die[p].announced & die[p].state = TRAIN &
         exists i : 0..CHANNEL_DEPTH-1 do
           i < channel[p].count &
           channel[p].items[i].kind = STATUS & channel[p].items[i].zero
         end;
end;

function LockPairAhead(p : Die) : boolean;
begin
  return exists i : 0..CHANNEL_DEPTH-1 do
           i < channel[p].count &
           channel[p].items[i].kind = MARKERS & channel[p].items[i].flag
         end;
end;

procedure PassStartCount(limit : boolean);
begin
  for d : Die do for p : Die do
    if d != p then
      cover "the start count races a new training on the link"
        die[d].state = LOCKED & die[d].peer_locked & NewTraining(p) &
        !(StatusArriving(d, p) & channel[p].items[0].seen);
      cover "the start count races a new training being decoded"
        die[d].state = LOCKED & die[d].peer_locked & NewTraining(p) &
        StatusArriving(d, p) & channel[p].items[0].seen;
      cover "the start count races a new training behind a lock pair"
        NewTraining(p) & LockPairAhead(p);
    endif;
  endfor; endfor;
  started := true;
  limit_ends := limit;
  if START_COUNT_FIXED & RETRAIN_BEATS_START then
    for d : Die do
      if (die[d].state = MARKER | die[d].state = LOCKED) & !die[d].rx_trained then
        Retrain(d, false);
      endif;
    endfor;
  endif;
  for d : Die do
    if die[d].state = LOCKED & (!LOCK_ANNOUNCED | die[d].peer_locked) then
      EnterRun(d);
      die[d].opening := true;
    elsif START_COUNT_FIXED & ANNOUNCED_GOES_ON & die[d].announced &
          (die[d].state = TRAIN | die[d].state = MARKER | die[d].state = LOCKED) then
      cover "a die goes on in LOCKED without the neighbour's lock"
        die[d].state = LOCKED;
      cover "a die goes on in TRAIN or MARKER"
        die[d].state != LOCKED;
      if die[d].state = LOCKED then
        die[d].opening := true;
      endif;
    elsif die[d].state != LOCK_ERROR then
      start_error := true;
      RaiseLockError(d);
    endif;
  endfor;
end;

-- Each start count either arms the limit, which may then give up at any
-- later step, or lets every retrain finish before its limit. The second
-- branch keeps the liveness check of a healthy link free of give-ups.
ruleset limit : boolean do
  rule "start count reached"
    !started & StartCountDue() & (!limit | START_COUNT_FIXED)
  ==>
    PassStartCount(limit);
  end;
end;

-- Under the base rule a die in LOCKED with the neighbour's lock moves to RUN
-- in the start-count cycle whatever its flags do. A status flit decoded in
-- that cycle sets the flag and the level, and neither the fall nor the rise
-- is acted on.
ruleset d : Die; p : Die; limit : boolean do
  rule "start count reached with a status flit decoded in its cycle"
    d != p & !(START_COUNT_FIXED & RETRAIN_BEATS_START) &
    !started & StartCountDue() & (!limit | START_COUNT_FIXED) &
    die[d].state = LOCKED & die[d].peer_locked & die[d].rx_trained &
    channel[p].count > 0 & channel[p].items[0].kind = STATUS
  ==>
  var it : Item;
  begin
    it := channel[p].items[0];
    PassStartCount(limit);
    if it.live then
      channel[p].items[0].seen := true;
      if it.lead then
        channel[p].items[0].lead := false;
        it.flag := true;
      endif;
    else
      RemoveAt(channel[p], 0);
    endif;
    die[d].peer_training := true;
    if PEER_UNTRAINED_RETRAINS then
      die[d].peer_trained := it.flag;
    else
      die[d].peer_trained := die[d].peer_trained | it.flag;
    endif;
  end;
end;

-- ============================================================================
-- Faults
-- ============================================================================

-- The retrain record of the covers spans the first fault only.
procedure UseFault();
begin
  faults_left := faults_left - 1;
  for d : Die do
    retrained[d] := false;
  endfor;
  peer_round := false;
end;

ruleset d : Die do

  rule "receive reset"
    faults_left > 0 & die[d].state != IDLE
  ==>
    UseFault();
    die[d].rx_trained := false;
    die[d].ts_valid := false;
    die[d].ts_source := NOTHING;
    die[d].peer_training := false;
  end;

  rule "core reset"
    faults_left > 0 & die[d].state != IDLE
  ==>
    UseFault();
    CloseStream(channel[d]);
    ClearClosing(channel[d]);
    undefine die[d];
    die[d].state := IDLE;
    die[d].pair := 0;
    die[d].peer_locked := false;
    die[d].rx_trained := false;
    die[d].ts_valid := false;
    die[d].ts_source := NOTHING;
    die[d].peer_trained := false;
    die[d].peer_training := false;
    die[d].w_known := false;
    die[d].echo_known := false;
    die[d].opening := false;
    die[d].lead := false;
    die[d].announced := false;
    die[d].closing := false;
    die[d].closing_heard := false;
  end;

  -- Software restarts both dies with LOCK_CTRL.start for one spine sync.
  rule "software restarts both dies"
    die[d].state = IDLE
  ==>
    for e : Die do
      EnterTrain(e);
      die[e].announced := false;
      die[e].closing := false;
      die[e].closing_heard := false;
      ClearClosing(channel[e]);
    endfor;
    started := false;
    start_error := false;
    limit_ends := false;
    gave_up := false;
  end;

end;

ruleset s : Die; position : 0..CHANNEL_DEPTH-1 do

  rule "marker pair corrupted"
    faults_left > 0 & position < channel[s].count &
    channel[s].items[position].kind = MARKERS &
    channel[s].items[position].good
  ==>
    UseFault();
    channel[s].items[position].good := false;
  end;

  rule "flit lost"
    faults_left > 0 & position < channel[s].count &
    !channel[s].items[position].live
  ==>
    UseFault();
    RemoveAt(channel[s], position);
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "an echo never loads the timestamp"
  forall d : Die do die[d].ts_source != BY_ECHO end;

invariant "W is measured on the die's own receive direction"
  forall d : Die do
    die[d].w_known -> die[d].w_from != d
  end;

invariant "only a correct marker pair validates the timestamp"
  forall d : Die do
    die[d].ts_valid -> die[d].ts_source = BY_MARKER
  end;

-- A die that sends exchange words while its peer has locked without
-- opening, or is still exchanging markers, loses them without a count.
invariant "no die runs while its peer is locked and closed or exchanging"
  forall d : Die do forall p : Die do
    (d != p & die[d].state = RUN) ->
      !(die[p].state = MARKER | (die[p].state = LOCKED & !started))
  end end;

invariant "lock decisions agree without a fault"
  (faults_left = FAULT_BUDGET) ->
    !exists d : Die do exists p : Die do
      d != p & die[d].state = RUN & die[p].state = LOCK_ERROR
    end end;

-- The start-count revision claims this after every retrain as well, so it
-- holds at the whole fault budget.
invariant "no die runs while the other has a lock error"
  !exists d : Die do exists p : Die do
    d != p & die[d].state = RUN & die[p].state = LOCK_ERROR
  end end;

-- A lock error is left only by software, so once one is raised for a cause
-- (a direction outside the window, a die that had not locked at the start
-- count, or a give-up) the model asks nothing more of the link.
liveness "both dies reach RUN on a healthy link"
  (forall d : Die do die[d].state = RUN end &
   forall d : Die do window_ok[d] end)
  | (exists d : Die do die[d].state = LOCK_ERROR end &
     (start_error | gave_up | exists d : Die do !window_ok[d] end));

-- With the limit armed, no die waits in TRAIN, MARKER or LOCKED for ever.
liveness "both dies end in RUN or in a lock error"
  (started & !limit_ends) |
  forall d : Die do die[d].state = RUN | die[d].state = LOCK_ERROR end;
